# Lane partition: synthesis to GDS and views

LANE := $(BUILD)/ina_lane
LANE_RTL := rtl/ina_sizing.vh rtl/ina_lane.v rtl/ina_fold_pair.v rtl/ina_sat_add.v rtl/ina_sram_128x64.v
LANE_SDC := constraints/ina_lane$(GRADE_SUFFIX).func.sdc

# Kit views, slow corner for synthesis and placement
# RVT goes first so that it gives the flops and buffers, LVT is there for speed.
# The SRAM comes last because the first file sets the units.
VT_TAGS ?= RVT LVT
SS_LIB_FILES ?= $(foreach vt,$(VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(SRAM_LIB)
FF_LIB_FILES ?= $(foreach vt,$(VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) $(SRAM_LIB)
TT_LIB_FILES ?= $(foreach vt,$(VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(SRAM_LIB)
# Synthesis takes the kit's views of its own threshold voltages, the same as every later stage
# unless the speed grade names fewer
SYNTH_SS_LIB_FILES ?= $(if $(SYNTH_VT_TAGS),$(foreach vt,$(SYNTH_VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(SRAM_LIB),$(SS_LIB_FILES))
CELL_LEFS ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
CELL_GDS ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

# Settings by stage
LANE_SYNTH_ENV = \
	SYNTH_SOURCES='$(filter %.v,$(LANE_RTL))' \
	SYNTH_PARAMETERS='FOLD_LANES=$(FOLD_LANES)' \
	LIB_FILES='$(SYNTH_SS_LIB_FILES)' \
	TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS) $(SRAM_LEF)' \
	SDC_FILE='$(LANE_SDC)' \
	SYNTH_NETLIST='$(LANE)/1_synth.v' \
	SYNTH_REPORTS='$(LANE)/reports' \
	THREADS='$(THREADS)'

LANE_PNR_ENV = \
	DESIGN=ina_lane \
	FOLD_LANES='$(FOLD_LANES)' \
	RESULTS_DIR='$(LANE)' \
	REPORTS_DIR='$(LANE)/reports' \
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS)' \
	MACRO_LEFS='$(SRAM_LEF)' \
	LIB_FILES='$(SS_LIB_FILES)' \
	SDC_FILE='$(LANE_SDC)' \
	SIGNAL_LAYERS=M2-M5 \
	STRAP_WIDTH=0.12 \
	STRAP_SPACING=0.072 \
	STRAP_PITCH=2.16 \
	STRAP_OFFSET=1.08 \
	UTILIZATION=63 \
	STRIP_WIDTH=10 \
	PLACE_DENSITY=0.70 \
	DONT_USE='*x1p*_ASAP7* *xp*_ASAP7*' \
	$(if $(LANE_CORE_ROWS),CORE_ROWS=$(LANE_CORE_ROWS)) \
	$(if $(LANE_BUFFERED_INPUTS),BUFFERED_INPUTS='$(LANE_BUFFERED_INPUTS)' INPUT_BUFFER=BUFx2_ASAP7_75t_R) \
	$(if $(LANE_FIXED_CLOCK),FIXED_CLOCK=1)$(if $(SPARE_CELLS), $(LANE_SPARE_ENV))

# Spare clusters of release 1.3 on a staggered grid, rows 15 um apart and clusters 30 um apart
# along a row (the plan, section Spare cells). The partition's count is a multiple of its eight
# chains, so that they stay equal.
SPARE_CLUSTER_ENV = \
	SPARE_TIE=TIELOx1_ASAP7_75t_R \
	SPARE_FLOP=SDFHx1_ASAP7_75t_R \
	SPARE_GATES='inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R' \
	SPARE_ROW_PITCH=15 \
	SPARE_ROW_STEP=30 \
	SPARE_REACH=15 \
	SPARE_MARGIN=0
LANE_SPARE_ENV = $(SPARE_CLUSTER_ENV) \
	SPARE_TABLE=$(LANE)/reports/spares.txt \
	SPARE_FLOPS=1 \
	SPARE_MULTIPLE=8 \
	SPARE_KEEP=0

# Settings of the stages after placement, which time two corners in each session
# HOLD_CELLS are the delay cells that hold repair may use despite DONT_USE.
LANE_BACKEND_ENV = \
	CORNERS='ss ff' \
	HOLD_CELLS='HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R' \
	LIB_FILES_SS='$(SS_LIB_FILES)' \
	LIB_FILES_FF='$(FF_LIB_FILES)' \
	CLOCK_LAYERS=M4-M5 \
	CLOCK_WIRE_LAYER=M5 \
	SETUP_MARGIN=5

# Most registers on one leaf of the tree: empty leaves it to the tree builder (up to 64).
# Release 1.0 and the grade leave it empty; grade-clock-1 tried 25 on the grade.
LANE_CTS_CLUSTER ?=

LANE_CTS_ENV = \
	HOLD_MARGIN=6 \
	CTS_MAX_SKEW=20 \
	CTS_BUFFERS='BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L' \
	CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L \
	$(if $(LANE_CTS_CLUSTER),CTS_CLUSTER_SIZE=$(LANE_CTS_CLUSTER))

# Seeds 1 and 3 leave a short to VSS at one SRAM pin on M4 on the placement
# that hold repair with delay cells gives, and seed 2 routes clean.
LANE_ROUTE_ENV = \
	HOLD_MARGIN=6 \
	ROUTED_HOLD_MARGIN=4 \
	ROUTE_ADJUSTMENT=0.2 \
	ROUTE_SEED=2 \
	PORT_OFFSET_SHARE=0.05 \
	PORT_OFFSET_LEAST=30 \
	FILL_CELLS='$(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt:VT=) FILLER_ASAP7_75t_$(vt:VT=))' \
	RCX_RULES='$(PLATFORM_DIR)/rcx_patterns.rules'$(if $(SPARE_CELLS), $(LANE_MATCH_ENV))

# Release 1.3's partition matches its clock arrivals to release 1.0's after routing, so that the
# chip's tree built for 1.0 still balances it (the plan, section Spare cells). The buffers from
# the clock pin to the tree's first branch and the buffers of that branch are sized, and a
# delay cell may go in front of them.
SPARE_REFERENCE ?= build
LANE_CLOCK_REFERENCE := $(BUILD)/clock_reference/ina_lane.txt
LANE_MATCH_ENV = \
	MATCH_REFERENCE=$(LANE_CLOCK_REFERENCE) \
	MATCH_CLOCKS=pipe_clk \
	MATCH_BRANCH_LIMIT=8 \
	MATCH_ROUNDS=3 \
	MATCH_TOLERANCE=2 \
	MATCH_SIZES='BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L' \
	MATCH_DELAY_CELLS='$(foreach vt,L R,BUFx2_ASAP7_75t_$(vt) BUFx3_ASAP7_75t_$(vt) BUFx4_ASAP7_75t_$(vt) BUFx4f_ASAP7_75t_$(vt))'

# The views come from the routed layout once it exists, and until then from
# the placed one, which lets the top level start early.
LANE_VIEWS_CHECKPOINT = $(if $(wildcard $(LANE)/6_final.odb),$(LANE)/6_final.odb,$(LANE)/5_place.odb)
LANE_VIEWS_ENV = VIEWS_CHECKPOINT=$(LANE_VIEWS_CHECKPOINT) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

LANE_FLOW_TCL := flow/common/read_design.tcl
LANE_BACKEND_TCL := flow/common/read_design.tcl flow/common/read_corners.tcl flow/common/figures.tcl flow/common/repair.tcl
LANE_CTS_STAMP_SETTINGS = $(subst ',,$(LANE_PNR_ENV) $(LANE_BACKEND_ENV) $(LANE_CTS_ENV))
LANE_ROUTE_STAMP_SETTINGS = $(subst ',,$(LANE_PNR_ENV) $(LANE_BACKEND_ENV) $(LANE_ROUTE_ENV))
LANE_STAMP_SETTINGS = $(subst ',,$(LANE_PNR_ENV))

# Run one layout stage with its log, its time and its summary
# $(1) stage name, $(2) script, $(3) further settings
define lane_stage
	@mkdir -p $(LANE)/logs $(LANE)/reports
	@echo "ina_lane: $(1)"
	@start=$$(date +%s); \
	env $(LANE_PNR_ENV) $(3) $(PNR) -log $(LANE)/logs/$(1).log $(2) > /dev/null 2>&1 \
		|| { tail -30 $(LANE)/logs/$(1).log; exit 1; }; \
	echo "ina_lane: $(1) took $$(( $$(date +%s) - start )) s"
	@grep -h '^[a-z]*: ' $(LANE)/logs/$(1).log | grep -v '^read ' || true
endef

# Stamps, which move only when the content of a stage's inputs moves
$(eval $(call content_stamp,ina_lane_synth,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,FOLD_LANES=$(FOLD_LANES) VT=$(VT_TAGS)))
$(eval $(call content_stamp,ina_lane_scan,$(LANE)/1_synth.v flow/common/scan.tcl $(LANE_FLOW_TCL),))
$(eval $(call content_stamp,ina_lane_floorplan,$(LANE)/2_scan.odb flow/ina_lane/floorplan.tcl $(LANE_SDC) $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_pdn,$(LANE)/3_floorplan.odb flow/ina_lane/pdn.tcl $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_place,$(LANE)/4_pdn.odb flow/common/place.tcl $(if $(SPARE_CELLS),flow/common/spares.tcl scripts/spare_grid.py) flow/common/draw.tcl $(LANE_SDC) $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_stitch,$(LANE)/5_place.odb flow/common/stitch.tcl $(LANE_SDC) $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_cts,$(LANE)/5_1_stitch.odb flow/common/cts.tcl $(LANE_SDC) $(LANE_BACKEND_TCL),$(LANE_CTS_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_route,$(LANE)/5_2_cts.odb flow/common/route.tcl flow/common/report.tcl flow/common/draw.tcl $(LANE_SDC) $(LANE_BACKEND_TCL) $(if $(SPARE_CELLS),flow/common/match_arrivals.tcl $(LANE_CLOCK_REFERENCE)),$(LANE_ROUTE_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_clock_reference,$(SPARE_REFERENCE)/ina_lane/6_final.odb flow/common/clock_reference.tcl flow/common/figures.tcl $(LANE_SDC) $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_gds,$(LANE)/6_final.def flow/common/gds.py,$(CELL_GDS) $(CELL_LEFS) $(SRAM_LEF)))
$(eval $(call content_stamp,ina_lane_views,$(LANE_VIEWS_CHECKPOINT) flow/common/views.tcl $(LANE_SDC) $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS) $(LANE_VIEWS_ENV)))

# Each stamp reads the checkpoint before it, so that checkpoint is made first
$(BUILD)/stamps/ina_lane_scan.sha: $(LANE)/1_synth.v
$(BUILD)/stamps/ina_lane_floorplan.sha: $(LANE)/2_scan.odb
$(BUILD)/stamps/ina_lane_pdn.sha: $(LANE)/3_floorplan.odb
$(BUILD)/stamps/ina_lane_place.sha: $(LANE)/4_pdn.odb
$(BUILD)/stamps/ina_lane_stitch.sha: $(LANE)/5_place.odb
$(BUILD)/stamps/ina_lane_cts.sha: $(LANE)/5_1_stitch.odb
$(BUILD)/stamps/ina_lane_route.sha: $(LANE)/5_2_cts.odb $(if $(SPARE_CELLS),$(LANE_CLOCK_REFERENCE))
$(BUILD)/stamps/ina_lane_gds.sha: $(LANE)/6_final.def
$(BUILD)/stamps/ina_lane_views.sha: $(LANE_VIEWS_CHECKPOINT)

.PHONY: lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-stitch lane-cts lane-route lane-gds lane-views lane-final
lane-synth: $(LANE)/1_synth.v
lane-scan: $(LANE)/2_scan.odb
lane-floorplan: $(LANE)/3_floorplan.odb
lane-pdn: $(LANE)/4_pdn.odb
lane-place: $(LANE)/5_place.odb
lane-stitch: $(LANE)/5_1_stitch.odb
lane-cts: $(LANE)/5_2_cts.odb
lane-route: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
lane-views: $(LANE)/views/ina_lane.lef

# Synthesis
$(LANE)/1_synth.v: $(BUILD)/stamps/ina_lane_synth.sha
	@mkdir -p $(LANE)/logs $(LANE)/reports
	@echo "ina_lane: 1_synth"
	@start=$$(date +%s); \
	env $(LANE_SYNTH_ENV) $(SYNTH) ina_lane > $(LANE)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(LANE)/logs/1_synth.log; exit 1; }; \
	echo "ina_lane: 1_synth took $$(( $$(date +%s) - start )) s"
	@grep -v '^#' $(LANE)/reports/synth_results.txt | sed 's/^/ina_lane: /'

# Scan flops, swapped in before the floorplan is sized
$(LANE)/2_scan.odb: $(BUILD)/stamps/ina_lane_scan.sha
	$(call lane_stage,2_scan,flow/common/scan.tcl)

# Floorplan, pins and taps
$(LANE)/3_floorplan.odb: $(BUILD)/stamps/ina_lane_floorplan.sha
	$(call lane_stage,3_floorplan,flow/ina_lane/floorplan.tcl)

# Power grid
$(LANE)/4_pdn.odb: $(BUILD)/stamps/ina_lane_pdn.sha
	$(call lane_stage,4_pdn,flow/ina_lane/pdn.tcl)

# Placement, its timing and congestion, the floorplan check and a picture
$(LANE)/5_place.odb: $(BUILD)/stamps/ina_lane_place.sha
	$(call lane_stage,5_place,flow/common/place.tcl)
	@sed 's/^/ina_lane: /' $(LANE)/reports/5_place_summary.txt
	@env $(LANE_PNR_ENV) LAYOUT_DEF=$(LANE)/5_place.def IMAGE=$(LANE)/5_place.png \
		$(DRAW) flow/common/draw.tcl > $(LANE)/logs/5_place_draw.log 2>&1 \
		|| { tail -20 $(LANE)/logs/5_place_draw.log; exit 1; }
	@echo "ina_lane: picture in $(LANE)/5_place.png"

# Scan chains, stitched by location
$(LANE)/5_1_stitch.odb: $(BUILD)/stamps/ina_lane_stitch.sha
	$(call lane_stage,5_1_stitch,flow/common/stitch.tcl)

# Clock tree, port budgets from the tree, setup and hold repair
$(LANE)/5_2_cts.odb: $(BUILD)/stamps/ina_lane_cts.sha
	$(call lane_stage,5_2_cts,flow/common/cts.tcl,$(LANE_BACKEND_ENV) $(LANE_CTS_ENV))
	@sed 's/^/ina_lane: /' $(LANE)/reports/5_2_cts_summary.txt

# Global and detailed routing and fill, then timing at each corner in a
# session of its own and a picture
$(LANE)/6_final.def $(LANE)/6_final.v: $(LANE)/6_final.odb

$(LANE)/6_final.odb: $(BUILD)/stamps/ina_lane_route.sha
	$(call lane_stage,6_route,flow/common/route.tcl,$(LANE_BACKEND_ENV) $(LANE_ROUTE_ENV))
	@sed 's/^/ina_lane: /' $(LANE)/reports/6_route_summary.txt
	$(call lane_stage,6_report_ss,flow/common/report.tcl,$(LANE_ROUTE_ENV) CORNER=ss LIB_FILES='$(SS_LIB_FILES)')
	$(call lane_stage,6_report_ff,flow/common/report.tcl,$(LANE_ROUTE_ENV) CORNER=ff LIB_FILES='$(FF_LIB_FILES)')
	@cat $(LANE)/reports/6_final_ss_summary.txt $(LANE)/reports/6_final_ff_summary.txt | sed 's/^/ina_lane: /'
	@env $(LANE_PNR_ENV) LAYOUT_DEF=$(LANE)/6_final.def IMAGE=$(LANE)/6_final.png \
		$(DRAW) flow/common/draw.tcl > $(LANE)/logs/6_final_draw.log 2>&1 \
		|| { tail -20 $(LANE)/logs/6_final_draw.log; exit 1; }
	@echo "ina_lane: picture in $(LANE)/6_final.png"

# Clock arrivals of the reference's routed partition, read as it stands
$(LANE_CLOCK_REFERENCE): $(BUILD)/stamps/ina_lane_clock_reference.sha
	@mkdir -p $(@D) $(LANE)/logs
	@env $(LANE_PNR_ENV) $(LANE_BACKEND_ENV) REFERENCE_DB=$(SPARE_REFERENCE)/ina_lane/6_final.odb REFERENCE_FILE=$@ \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(PNR) -log $(LANE)/logs/clock_reference.log \
		flow/common/clock_reference.tcl > /dev/null 2>&1 || { tail -20 $(LANE)/logs/clock_reference.log; exit 1; }
	@grep '^reference: ' $(LANE)/logs/clock_reference.log | sed 's/^/ina_lane: /'

# GDS, merged from the routed DEF and the cells' drawings
# The SRAM has no drawing, so its cell stays empty.
$(LANE)/6_final.gds: $(BUILD)/stamps/ina_lane_gds.sha
	@echo "ina_lane: 6_final.gds"
	@start=$$(date +%s); \
	env LAYOUT_DEF=$(LANE)/6_final.def GDS_FILE=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF)' CELL_GDS='$(CELL_GDS)' \
		GDS_ALLOW_EMPTY='^fakeregfile_' $(GDS_MERGE) flow/common/gds.py > $(LANE)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(LANE)/logs/6_gds.log; exit 1; }; \
	echo "ina_lane: 6_final.gds took $$(( $$(date +%s) - start )) s"
	@grep '^gds: ' $(LANE)/logs/6_gds.log

# Abstract and timing views, each corner in a session of its own
$(LANE)/views/ina_lane_ss.lib $(LANE)/views/ina_lane_ff.lib $(LANE)/views/ina_lane_tt.lib: $(LANE)/views/ina_lane.lef

$(LANE)/views/ina_lane.lef: $(BUILD)/stamps/ina_lane_views.sha
	$(call lane_stage,7_views_ss,flow/common/views.tcl,$(LANE_VIEWS_ENV) CORNER=ss ABSTRACT_LEF=$(LANE)/views/ina_lane.lef)
	$(call lane_stage,7_views_ff,flow/common/views.tcl,$(LANE_VIEWS_ENV) CORNER=ff LIB_FILES='$(FF_LIB_FILES)')
	$(call lane_stage,7_views_tt,flow/common/views.tcl,$(LANE_VIEWS_ENV) CORNER=tt LIB_FILES='$(TT_LIB_FILES)')

# Routed layout, GDS and the views from the routed layout
# A second make reads the views' checkpoint anew, now that the routed one exists.
lane-final: $(LANE)/6_final.gds
	@$(MAKE) --no-print-directory lane-views
