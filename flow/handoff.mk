# Hand-off of the routed engine

HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP ?= $(ENGINE)
HANDOFF_FOLDERS := gds lef lib netlist spef sdc spares
HANDOFF_SDC := $(sort $(foreach level,ina_engine ina_lane,$(foreach mode,func shift,constraints/$(level)$(GRADE_SUFFIX).$(mode).sdc)))

# Kit views of each corner
HANDOFF_KIT_ss = $(SS_LIB_FILES)
HANDOFF_KIT_tt = $(TT_LIB_FILES)
HANDOFF_KIT_ff = $(FF_LIB_FILES)

# Parasitics of each level at each corner
# The route stage extracts at SS and FF only. The views session of each corner extracts the
# same routed wires again with the same rules, so its TT file stands in for the route's.
HANDOFF_SPEF_ina_lane_ss = $(LANE)/6_final_ss.spef
HANDOFF_SPEF_ina_lane_tt = $(LANE)/views/ina_lane_tt.spef
HANDOFF_SPEF_ina_lane_ff = $(LANE)/6_final_ff.spef
HANDOFF_SPEF_ina_engine_ss = $(HANDOFF_TOP)/6_final_ss.spef
HANDOFF_SPEF_ina_engine_tt = $(HANDOFF_TOP)/views/ina_engine_tt.spef
HANDOFF_SPEF_ina_engine_ff = $(HANDOFF_TOP)/6_final_ff.spef
HANDOFF_CORNER_NAME_ss = SS
HANDOFF_CORNER_NAME_tt = TT
HANDOFF_CORNER_NAME_ff = FF
HANDOFF_MODE_NAME_func = functional mode
HANDOFF_MODE_NAME_shift = scan shift mode

# Copy one file into the hand-off and list it
# $(1) name in the hand-off, $(2) source, $(3) files that the source must not be older than,
# $(4) contents
define handoff_copy
	@test -s $(2) || { echo "handoff: $(2) is missing"; exit 1; }
	@for older in $(3); do \
		test ! $$older -nt $(2) || { echo "handoff: $(2) is older than $$older"; exit 1; }; \
	done
	@install -D -m 644 $(2) $(HANDOFF)/$(1)
	@printf '%s\t%s\t%s\n' '$(1)' '$(2)' '$(4)' >> $(HANDOFF)/contents.txt
	@echo "handoff: $(1)"

endef

# Gather the routed levels as they stand, then write the manifest
# The target builds no layout, so that a hand-off never starts a run of the router. Each file
# must be at least as new as the layout that it comes from.
.PHONY: handoff
handoff:
	@mkdir -p $(HANDOFF)
	@rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_FOLDERS) contents.txt manifest.txt)
	$(call handoff_copy,gds/ina_engine.gds,$(HANDOFF_TOP)/6_final.gds,$(HANDOFF_TOP)/6_final.def $(LANE)/6_final.gds,GDS of the routed top with the eight routed partitions inside)
	$(call handoff_copy,gds/ina_lane.gds,$(LANE)/6_final.gds,$(LANE)/6_final.def,GDS of the routed partition)
	$(call handoff_copy,lef/ina_engine.lef,$(HANDOFF_TOP)/views/ina_engine.lef,$(HANDOFF_TOP)/6_final.odb,Abstract of the routed top)
	$(foreach corner,ss tt ff,$(call handoff_copy,lib/ina_engine_$(corner).lib,$(HANDOFF_TOP)/views/ina_engine_$(corner).lib,$(HANDOFF_TOP)/6_final.odb,Timing model of the routed top at $(HANDOFF_CORNER_NAME_$(corner)) without port drivers))
	$(call handoff_copy,netlist/ina_engine.v,$(HANDOFF_TOP)/6_final.v,$(HANDOFF_TOP)/6_final.odb,Routed gate netlist of the top that instantiates ina_lane)
	$(call handoff_copy,netlist/ina_lane.v,$(LANE)/6_final.v,$(LANE)/6_final.odb,Routed gate netlist of the partition)
	$(foreach level,ina_engine ina_lane,$(foreach corner,ss tt ff,$(call handoff_copy,spef/$(level)_$(corner).spef,$(HANDOFF_SPEF_$(level)_$(corner)),$(if $(filter ina_lane,$(level)),$(LANE),$(HANDOFF_TOP))/6_final.v,Parasitics of the routed $(level) at $(HANDOFF_CORNER_NAME_$(corner)))))
	$(foreach sdc,$(HANDOFF_SDC),$(call handoff_copy,sdc/$(notdir $(sdc)),$(sdc),,Constraints of $(word 1,$(subst ., ,$(notdir $(sdc)))) in $(HANDOFF_MODE_NAME_$(word 2,$(subst ., ,$(notdir $(sdc)))))))
	$(if $(SPARE_CELLS),$(foreach level,ina_engine ina_lane,$(call handoff_copy,spares/$(level)_spares.txt,$(BUILD)/spares/$(level)/spares_routed.txt,$(if $(filter ina_lane,$(level)),$(LANE),$(HANDOFF_TOP))/6_final.def,Spare table of the routed $(level): each cluster with its centre and box and its cells by instance name and cell)))
	@{ printf '%-28s %12s  %-64s  %s\n' File Bytes SHA-256 Contents; \
	while IFS=$$'\t' read -r name source text; do \
		printf '%-28s %12s  %-64s  %s (%s)\n' "$$name" "$$(stat -c %s $(HANDOFF)/$$name)" \
			"$$(sha256sum $(HANDOFF)/$$name | cut -d' ' -f1)" "$$text" "$$source"; \
	done < $(HANDOFF)/contents.txt; } > $(HANDOFF)/manifest.txt
	@rm -f $(HANDOFF)/contents.txt
	@echo "handoff: $$(( $$(wc -l < $(HANDOFF)/manifest.txt) - 1 )) files, $$(du -sh $(HANDOFF) | cut -f1), manifest in $(HANDOFF)/manifest.txt"

# Check of a level's timing models against flat timing
# Each corner's model is compared with the routed netlists and parasitics, the partition's in
# each of its places, timed flat at that corner from the constraints that the views were
# written from. LIBERTY_DESIGN=ina_lane checks the partition's own models.
LIBERTY_CHECK ?= $(BUILD)/liberty_check
LIBERTY_CHECK_THREADS ?= 1
LIBERTY_CORNERS ?= ss tt ff
LIBERTY_DESIGN ?= ina_engine
LIBERTY_SHARE ?= 0.02
LIBERTY_LEAST ?= 5

# Ports of each level, with the clock of each
# The slice bits are taken from each of the eight partitions in turn (u_laneK holds bits 512K
# to 512K+511).
LIBERTY_SAMPLE_ina_engine := \
	in_slice[0]:pipe_clk in_slice[700]:pipe_clk in_slice[1700]:pipe_clk in_slice[2100]:pipe_clk \
	in_slice[2900]:pipe_clk in_slice[4095]:pipe_clk \
	out_slice[511]:pipe_clk out_slice[1100]:pipe_clk out_slice[1536]:pipe_clk out_slice[2559]:pipe_clk \
	out_slice[3300]:pipe_clk out_slice[3700]:pipe_clk \
	in_hdr[0]:pipe_clk in_hdr[13]:pipe_clk in_hdr[23]:pipe_clk in_hdr_valid:pipe_clk \
	in_hdr_ready:pipe_clk out_disp[0]:pipe_clk out_disp[1]:pipe_clk out_disp_valid:pipe_clk \
	ahb_hsel:fabric_clk ahb_haddr[2]:fabric_clk ahb_htrans[1]:fabric_clk ahb_hwrite:fabric_clk \
	ahb_hsize[1]:fabric_clk ahb_hwdata[31]:fabric_clk ahb_hready:fabric_clk \
	ahb_hreadyout:fabric_clk ahb_hresp:fabric_clk ahb_hrdata[0]:fabric_clk ahb_hrdata[31]:fabric_clk
LIBERTY_SAMPLE_ina_lane := \
	in_slice[5]:pipe_clk in_slice[300]:pipe_clk out_slice[5]:pipe_clk out_slice[400]:pipe_clk \
	ctl_fold:pipe_clk ctl_fwd[0]:pipe_clk ctl_slot[6]:pipe_clk ctl_write:pipe_clk
LIBERTY_LEVEL_ina_engine = $(HANDOFF_TOP)
LIBERTY_LEVEL_ina_lane = $(LANE)
LIBERTY_PARTITION_ina_engine := ina_lane

LIBERTY_LEVEL = $(LIBERTY_LEVEL_$(LIBERTY_DESIGN))
LIBERTY_SAMPLE = $(LIBERTY_SAMPLE_$(LIBERTY_DESIGN))
LIBERTY_PARTITION = $(LIBERTY_PARTITION_$(LIBERTY_DESIGN))
LIBERTY_SDC = $(LIBERTY_LEVEL)/views/$(LIBERTY_DESIGN).sdc
LIBERTY_MODEL_ss ?= $(LIBERTY_LEVEL)/views/$(LIBERTY_DESIGN)_ss.lib
LIBERTY_MODEL_tt ?= $(LIBERTY_LEVEL)/views/$(LIBERTY_DESIGN)_tt.lib
LIBERTY_MODEL_ff ?= $(LIBERTY_LEVEL)/views/$(LIBERTY_DESIGN)_ff.lib
LIBERTY_INPUTS = $(LIBERTY_SDC) $(LIBERTY_LEVEL)/6_final.v $(if $(LIBERTY_PARTITION),$(LANE)/6_final.v) \
	$(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_MODEL_$(corner)) $(HANDOFF_SPEF_$(LIBERTY_DESIGN)_$(corner)) \
		$(if $(LIBERTY_PARTITION),$(HANDOFF_SPEF_$(LIBERTY_PARTITION)_$(corner))))

# Time one corner flat
# $(1) corner
define liberty_session
mkdir -p $(LIBERTY_CHECK)/$(1) && \
env DESIGN=$(LIBERTY_DESIGN) CORNER=$(1) LIB_FILES='$(HANDOFF_KIT_$(1))' \
	TOP_NETLIST=$(LIBERTY_LEVEL)/6_final.v TOP_SPEF=$(HANDOFF_SPEF_$(LIBERTY_DESIGN)_$(1)) \
	$(if $(LIBERTY_PARTITION),PARTITION=$(LIBERTY_PARTITION) PARTITION_NETLIST=$(LANE)/6_final.v \
		PARTITION_SPEF=$(HANDOFF_SPEF_$(LIBERTY_PARTITION)_$(1))) \
	SDC_FILE=$(LIBERTY_SDC) SAMPLE='$(LIBERTY_SAMPLE)' OUT_DIR=$(LIBERTY_CHECK)/$(1) \
	$(PNR) -log $(LIBERTY_CHECK)/$(1)/session.log scripts/compare_liberty.tcl 2>&1 | grep --line-buffered '^liberty '
endef

# Start the corners side by side, then compare their figures with the models
# Models of another layout, or parasitics older than their netlist, would compare two different
# layouts. The views' content stamp names the layout that the models were written from by its
# SHA-256: it must be the layout's as it stands, and the models no older than the stamp, so that
# a stage run again with the same result does not count as a change. Parasitics written by the
# views' sessions (views/) come with the models; the others must be newer than their netlist.
.PHONY: check-liberty
check-liberty: override THREADS = $(LIBERTY_CHECK_THREADS)
check-liberty:
	@for file in $(LIBERTY_INPUTS); do \
		test -s $$file || { echo "liberty: $$file is missing"; exit 1; }; \
	done
	@layout=$(LIBERTY_LEVEL)/6_final.odb; \
	stamps=$$(grep -l -F "  $$layout" $(BUILD)/stamps/*_views.sha 2>/dev/null); \
	test "$$(echo $$stamps | wc -w)" -eq 1 \
		|| { echo "liberty: not one views stamp in $(BUILD)/stamps names $$layout ($${stamps:-none})"; exit 1; }; \
	sum=$$(sha256sum $$layout | cut -d' ' -f1); \
	grep -q -x -F "$$sum  $$layout" $$stamps \
		|| { echo "liberty: $$stamps records another $$layout than the one that stands"; exit 1; }; \
	for model in $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_MODEL_$(corner))); do \
		test ! $$stamps -nt $$model || { echo "liberty: $$model is older than $$stamps"; exit 1; }; \
	done; \
	echo "liberty: models written from $$layout as it stands (SHA-256 $${sum:0:12}, $$stamps)"
	@for pair in $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_LEVEL)/6_final.v:$(HANDOFF_SPEF_$(LIBERTY_DESIGN)_$(corner)) \
			$(if $(LIBERTY_PARTITION),$(LANE)/6_final.v:$(HANDOFF_SPEF_$(LIBERTY_PARTITION)_$(corner)))); do \
		case $${pair#*:} in */views/*) continue ;; esac; \
		test ! $${pair%%:*} -nt $${pair#*:} || { echo "liberty: $${pair%%:*} is newer than $${pair#*:}"; exit 1; }; \
	done
	@rm -f $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_CHECK)/$(corner)/flat.txt) $(LIBERTY_CHECK)/report.txt
	@echo "liberty: $(LIBERTY_DESIGN) at $(LIBERTY_CORNERS), $(words $(LIBERTY_SAMPLE)) ports, logs in $(LIBERTY_CHECK)"
	@pids=""; \
	$(foreach corner,$(LIBERTY_CORNERS),( $(call liberty_session,$(corner)) ) & pids="$$pids $$!";) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(LIBERTY_CORNERS); do \
		test -s $(LIBERTY_CHECK)/$$corner/flat.txt \
			|| { echo "liberty: $$corner failed"; tail -20 $(LIBERTY_CHECK)/$$corner/session.log; status=1; }; \
	done; \
	exit $$status
	@python3 scripts/compare_liberty.py --cell $(LIBERTY_DESIGN) --sdc $(LIBERTY_SDC) \
		$(foreach corner,$(LIBERTY_CORNERS),--corner $(corner) $(LIBERTY_MODEL_$(corner)) $(LIBERTY_CHECK)/$(corner)/flat.txt) \
		--share $(LIBERTY_SHARE) --least $(LIBERTY_LEAST) --report $(LIBERTY_CHECK)/report.txt \
		--sample $(foreach port,$(LIBERTY_SAMPLE),'$(port)')
