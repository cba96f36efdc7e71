# ECO 1, counter clear (release 1.2), on release 1.0's routed top
#
# The frozen RTL, testbench and reference model stay as they are. make copies
# them under the build folder and applies the patches of eco/counter_clear.

ECO1 := $(BUILD)/eco1
ECO1_DIR := eco/counter_clear
ECO1_TB_FILES := $(sort $(wildcard tb/*.sv))
ECO1_MODEL_FILES := model/ina_ref.sv
ECO1_RTL := $(addprefix $(ECO1)/rtl/,$(notdir $(ENGINE_RTL)))
ECO1_INCLUDES := $(addprefix $(ECO1)/rtl/,$(notdir $(ENGINE_INCLUDES)))
ECO1_SOURCES := $(ECO1)/sources.done

$(eval $(call content_stamp,eco1_sources,$(ENGINE_RTL) $(ENGINE_INCLUDES) $(ECO1_TB_FILES) $(ECO1_MODEL_FILES) $(wildcard $(ECO1_DIR)/*.patch),))

# Copy each tree and apply its patch, if there is one
define eco1_patch
	@rm -rf $(ECO1)/$(1) && mkdir -p $(ECO1)/$(1)
	@cp $(2) $(ECO1)/$(1)/
	@if [ -s $(ECO1_DIR)/$(1).patch ]; then \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1)/$(1) < $(ECO1_DIR)/$(1).patch \
			|| { echo "eco1: $(ECO1_DIR)/$(1).patch does not apply"; exit 1; }; \
		echo "eco1: $(1) patched by $(ECO1_DIR)/$(1).patch"; \
	fi
endef

$(ECO1_SOURCES): $(BUILD)/stamps/eco1_sources.sha
	$(call eco1_patch,rtl,$(ENGINE_RTL) $(ENGINE_INCLUDES))
	$(call eco1_patch,tb,$(ECO1_TB_FILES))
	$(call eco1_patch,model,$(ECO1_MODEL_FILES))
	@touch $@

$(ECO1_RTL) $(ECO1_INCLUDES): $(ECO1_SOURCES)

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)

# Synthesis of the patched RTL, by release 1.0's script and settings
ECO1_SYNTH_ENV = $(ENGINE_SYNTH_ENV) \
	SYNTH_SOURCES='$(ECO1_RTL)' \
	SYNTH_NETLIST='$(ECO1)/1_synth.v' \
	SYNTH_REPORTS='$(ECO1)/reports'

$(eval $(call content_stamp,eco1_synth,$(ECO1_SOURCES) $(ECO1_RTL) $(ECO1_INCLUDES) $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LEF) tools/synth.tcl,FOLD_LANES=$(FOLD_LANES) VT=$(VT_TAGS)))
$(BUILD)/stamps/eco1_synth.sha: $(ECO1_SOURCES) $(ENGINE_LANE_LEF)

$(ECO1)/1_synth.v: $(BUILD)/stamps/eco1_synth.sha
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "eco1: synthesis of the patched RTL"
	@start=$$(date +%s); \
	env $(ECO1_SYNTH_ENV) $(SYNTH) ina_engine > $(ECO1)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(ECO1)/logs/1_synth.log; exit 1; }; \
	echo "eco1: synthesis took $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(ECO1)/reports/synth_results.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1)/1_synth.v

# Changed registers and ports, and the edit list of their new cones
# Every point that random values show unchanged is proved so, one by one.
ECO1_CONES_ARGS = --old $(ENGINE)/1_synth.v --new $(ECO1)/1_synth.v \
	--liberty $(SS_LIB_FILES) --block ina_lane $(ENGINE_LANE_LEF) --routed $(ENGINE)/6_final.v --out $(ECO1)

$(eval $(call content_stamp,eco1_cones,$(ENGINE)/1_synth.v $(ENGINE)/6_final.v $(ECO1)/1_synth.v $(ENGINE_LANE_LEF) scripts/eco_cones.py scripts/eco_netlist.py,$(SS_LIB_FILES)))
$(BUILD)/stamps/eco1_cones.sha: $(ENGINE)/1_synth.v $(ECO1)/1_synth.v

$(ECO1)/eco_edits.txt: $(BUILD)/stamps/eco1_cones.sha
	@echo "eco1: changed points and their cones"
	@start=$$(date +%s); \
	python3 scripts/eco_cones.py $(ECO1_CONES_ARGS) > $(ECO1)/logs/eco_cones.log 2>&1 \
		|| { tail -20 $(ECO1)/logs/eco_cones.log; exit 1; }; \
	grep '^eco cones: [0-9]' $(ECO1)/logs/eco_cones.log | sed 's/^eco cones: /eco1: /'; \
	echo "eco1: cones took $$(( $$(date +%s) - start )) s"

# Layout stages on release 1.0's routed top, each from the checkpoint before it
# The new wires keep below M6, where the start's H-tree, trunks and grid lie.
ECO1_PNR_ENV = $(ENGINE_PNR_ENV) $(ENGINE_BACKEND_ENV) $(ENGINE_ROUTE_ENV) \
	RESULTS_DIR='$(ECO1)' \
	REPORTS_DIR='$(ECO1)/reports' \
	START_DB='$(ENGINE)/6_final.odb' \
	ECO_EDITS='$(ECO1)/eco_edits.txt' \
	ECO_CLOSED_LAYERS='M6 M7' \
	ECO_TOP_LAYER=M5 \
	ECO_FILL_REACH=2 \
	ECO_PULL_FANOUT=12 \
	ECO_SETUP_REPAIR_OPTIONS=''

define eco1_stage
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "eco1: $(1)"
	@start=$$(date +%s); \
	env $(ECO1_PNR_ENV) $(3) $(PNR) -log $(ECO1)/logs/$(1).log $(2) > /dev/null 2>&1 \
		|| { tail -30 $(ECO1)/logs/$(1).log; exit 1; }; \
	grep -h '^eco1: ' $(ECO1)/logs/$(1).log || true; \
	echo "eco1: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(eval $(call content_stamp,eco1_patch,$(ENGINE)/6_final.odb $(ECO1)/eco_edits.txt flow/eco1/patch.tcl $(ENGINE_FLOW_TCL),$(subst ',,$(ECO1_PNR_ENV))))
$(BUILD)/stamps/eco1_patch.sha: $(ENGINE)/6_final.odb $(ECO1)/eco_edits.txt

# New cones, dead gates removed, new registers stitched, and the new cells placed
$(ECO1)/7_1_patch.odb: $(BUILD)/stamps/eco1_patch.sha
	$(call eco1_stage,7_1_patch,flow/eco1/patch.tcl)

.PHONY: eco1-cones eco1-patch
eco1-cones: $(ECO1)/eco_edits.txt
eco1-patch: $(ECO1)/7_1_patch.odb

# Detailed routing, repair of the changed nets, fill, and timing at each corner in a session of its own
ECO1_ROUTE_ENV = $(ENGINE_ROUTE_ENV) ECO_ACCESS_MARGIN=0.5

$(eval $(call content_stamp,eco1_route,$(ECO1)/7_1_patch.odb flow/eco1/route.tcl $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LIB_FF) $(ENGINE_BACKEND_TCL),$(subst ',,$(ECO1_PNR_ENV) $(ECO1_ROUTE_ENV))))
$(BUILD)/stamps/eco1_route.sha: $(ECO1)/7_1_patch.odb

$(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final_ss.spef $(ECO1)/6_final_ff.spef: $(ECO1)/6_final.odb

$(ECO1)/6_final.odb: $(BUILD)/stamps/eco1_route.sha
	$(call eco1_stage,7_2_route,flow/eco1/route.tcl,$(ECO1_ROUTE_ENV))
	$(call eco1_stage,7_3_report_ss,flow/ina_engine/report.tcl,$(ECO1_ROUTE_ENV) CORNER=ss LIB_FILES='$(SS_LIB_FILES) $(ENGINE_LANE_LIB)')
	$(call eco1_stage,7_3_report_ff,flow/ina_engine/report.tcl,$(ECO1_ROUTE_ENV) CORNER=ff LIB_FILES='$(FF_LIB_FILES) $(ENGINE_LANE_LIB_FF)')
	@cat $(ECO1)/reports/6_final_ss_summary.txt $(ECO1)/reports/6_final_ff_summary.txt | sed 's/^/eco1: /'

.PHONY: eco1-route
eco1-route: $(ECO1)/6_final.odb

# GDS, merged from the ECO's DEF, the partition's GDS and the cells' drawings
$(eval $(call content_stamp,eco1_gds,$(ECO1)/6_final.def $(LANE)/6_final.gds $(ENGINE_LANE_LEF) flow/common/gds.py,$(CELL_GDS) $(CELL_LEFS) $(SRAM_LEF)))
$(BUILD)/stamps/eco1_gds.sha: $(ECO1)/6_final.def $(LANE)/6_final.gds

$(ECO1)/6_final.gds: $(BUILD)/stamps/eco1_gds.sha
	@echo "eco1: 6_final.gds"
	@start=$$(date +%s); \
	env LAYOUT_DEF=$(ECO1)/6_final.def GDS_FILE=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(ENGINE_LANE_LEF) $(SRAM_LEF)' \
		CELL_GDS='$(CELL_GDS)' BLOCK_GDS='$(LANE)/6_final.gds' \
		$(GDS_MERGE) flow/common/gds.py > $(ECO1)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(ECO1)/logs/6_gds.log; exit 1; }; \
	echo "eco1: 6_final.gds took $$(( $$(date +%s) - start )) s"
	@grep '^gds: ' $(ECO1)/logs/6_gds.log | sed 's/^gds: /eco1: /'

# Abstract and timing views of the ECO's top, each corner in a session of its own
ECO1_VIEWS_ENV = VIEWS_CHECKPOINT=$(ECO1)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
$(eval $(call content_stamp,eco1_views,$(ECO1)/6_final.odb flow/common/views.tcl $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LIB_FF) $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV) $(ECO1_VIEWS_ENV)))
$(BUILD)/stamps/eco1_views.sha: $(ECO1)/6_final.odb

$(ECO1)/views/ina_engine_ss.lib $(ECO1)/views/ina_engine_ff.lib $(ECO1)/views/ina_engine_tt.lib: $(ECO1)/views/ina_engine.lef

$(ECO1)/views/ina_engine.lef: $(BUILD)/stamps/eco1_views.sha
	$(call eco1_stage,8_views_ss,flow/common/views.tcl,$(ECO1_VIEWS_ENV) CORNER=ss ABSTRACT_LEF=$(ECO1)/views/ina_engine.lef)
	$(call eco1_stage,8_views_ff,flow/common/views.tcl,$(ECO1_VIEWS_ENV) CORNER=ff LIB_FILES='$(FF_LIB_FILES) $(ENGINE_LANE_LIB_FF)')
	$(call eco1_stage,8_views_tt,flow/common/views.tcl,$(ECO1_VIEWS_ENV) CORNER=tt LIB_FILES='$(TT_LIB_FILES) $(LANE_VIEWS)/ina_lane_tt.lib')
	@grep -h '^views: ' $(ECO1)/logs/8_views_*.log | sed 's/^views: /eco1: /'

# Equivalence of the ECO's routed netlist with the patched RTL
.PHONY: eco1-equiv
eco1-equiv: $(ECO1)/6_final.odb $(ECO1_SOURCES)
	@env $(EQUIV_ENV) $(ENGINE_EQUIV_ENV) EQUIV_DIR='$(ECO1)/equiv' EQUIV_SOURCES='$(ECO1_RTL)' \
		EQUIV_NETLIST='$(ECO1)/6_final.v' bash tools/equiv/check.sh

# Source list of the four-state check, on the patched RTL
$(ECO1)/xcheck.f: tools/xcheck.f $(ECO1_SOURCES)
	@{ echo '+define+INA_COUNTER_CLEAR'; sed -e 's#^+incdir+rtl#+incdir+$(ECO1)/rtl#' -e 's#^rtl/#$(ECO1)/rtl/#' tools/xcheck.f; } > $@

.PHONY: eco1-final eco1-gds eco1-views
eco1-gds: $(ECO1)/6_final.gds
eco1-views: $(ECO1)/views/ina_engine.lef
eco1-final: $(ECO1)/6_final.odb $(ECO1)/6_final.gds $(ECO1)/views/ina_engine.lef

# The ECO's abstract against release 1.0's, pin by pin, and its timing models on every port arc
.PHONY: eco1-dropin eco1-liberty-compare
eco1-dropin: $(ECO1)/views/ina_engine.lef
	@echo "ina_engine: ECO 1's abstract against release 1.0's"
	@python3 scripts/check_dropin.py $(ENGINE)/views/ina_engine.lef $(ECO1)/views/ina_engine.lef --macro ina_engine \
		| sed 's/^/ina_engine: /'

eco1-liberty-compare: $(ECO1)/views/ina_engine.lef
	@mkdir -p $(ECO1)/liberty_compare
	@python3 scripts/compare_liberty_grades.py $(ENGINE)/views $(ECO1)/views \
		--cell ina_engine --corners ss tt ff --report $(ECO1)/liberty_compare/table.txt

# Releases 1.0 to 1.3 as released: their layouts against the sums of their release notes, and with
# REPAIR=1 release 1.3's partition, built again in build/repair
.PHONY: check-release-sums check-release-sums-selftest
check-release-sums:
ifeq ($(REPAIR),1)
	@python3 scripts/check_release_sums.py runs/release-1.3.rst build --only spare/ina_lane/ --map spare/=repair/
else ifeq ($(SPARE),1)
	@python3 scripts/check_release_sums.py runs/release-1.3.rst build --only spare/
else ifeq ($(ECO),1)
	@python3 scripts/check_release_sums.py runs/release-1.2.rst $(BUILD)
else ifeq ($(GRADE),)
	@python3 scripts/check_release_sums.py runs/release-1.0.rst $(BUILD)
else
	@python3 scripts/check_release_sums.py runs/release-1.1.rst $(BUILD) --after '1.75 GHz grade (build/1750'
endif

# A note with one sum changed must fail
check-release-sums-selftest:
	@mkdir -p $(BUILD)/release_sums
	@sed '0,/^   [0-9a-f]\{64\}  ina_engine\/6_final.def/s//   0000000000000000000000000000000000000000000000000000000000000000  ina_engine\/6_final.def/' \
		runs/release-1.0.rst > $(BUILD)/release_sums/changed.rst
	@if python3 scripts/check_release_sums.py $(BUILD)/release_sums/changed.rst $(BUILD) > $(BUILD)/release_sums/selftest.log; then \
		echo "check-release-sums-selftest: FAIL, a changed sum passed"; exit 1; \
	fi
	@grep -q 'ina_engine/6_final.def .*FAIL' $(BUILD)/release_sums/selftest.log \
		|| { echo "check-release-sums-selftest: FAIL, the changed sum is not named"; exit 1; }
	@echo "check-release-sums-selftest: PASS, a changed sum of ina_engine/6_final.def fails the check"

# Worst setup at SS and hold at FF of the changed logic, before the ECO (release 1.0) and after
.PHONY: eco1-changed-paths
eco1-changed-paths: $(ECO1)/6_final.odb $(ECO1)/eco_edits.txt
	@mkdir -p $(ECO1)/changed_paths
	@for layout in $(ENGINE) $(ECO1); do \
		for corner in ss ff; do \
			name=$$(basename $$layout); \
			env $(ENGINE_PNR_ENV) LAYOUT=$$layout CORNER=$$corner CHANGED_LIST=$(ECO1)/eco_changed.txt \
				REPORT_PREFIX=$(ECO1)/changed_paths/$$name \
				LIB_FILES="$$( [ $$corner = ss ] && echo '$(SS_LIB_FILES) $(ENGINE_LANE_LIB)' || echo '$(FF_LIB_FILES) $(ENGINE_LANE_LIB_FF)')" \
				$(PNR) -log $(ECO1)/changed_paths/$${name}_$$corner.log flow/eco1/changed_paths.tcl > /dev/null 2>&1 \
				|| { tail -20 $(ECO1)/changed_paths/$${name}_$$corner.log; exit 1; }; \
			echo "$$name: $$(cat $(ECO1)/changed_paths/$${name}_$${corner}_summary.txt)"; \
		done; \
	done

# Picture of the ECO's routed top
$(ECO1)/6_final.png: $(ECO1)/6_final.odb flow/common/draw.tcl
	@env $(ENGINE_PNR_ENV) LAYOUT_DEF=$(ECO1)/6_final.def IMAGE=$@ \
		$(DRAW) flow/common/draw.tcl > $(ECO1)/logs/6_final_draw.log 2>&1 \
		|| { tail -20 $(ECO1)/logs/6_final_draw.log; exit 1; }
	@grep '^draw: ' $(ECO1)/logs/6_final_draw.log | sed 's/^draw: /eco1: /'

.PHONY: eco1-picture
eco1-picture: $(ECO1)/6_final.png

# The clear swept across the copy period, with its coverage point on a copy in flight at the
# completion, which the testbench cannot see from the ports
ECO1_COPY_FILES = $(ECO1)/copy_sweep.f

$(ECO1_COPY_FILES): $(ECO1_SOURCES) tests/eco1_copy_tb.sv
	@{ echo '+incdir+$(ECO1)/rtl'; printf '%s\n' $(filter-out %.vh,$(ECO1_RTL)); echo model/fakeregfile_128x64.v; \
		echo tests/eco1_copy_tb.sv; } > $@

.PHONY: eco1-copy-coverage eco1-copy-coverage-selftest
eco1-copy-coverage: $(ECO1_COPY_FILES)
	@mkdir -p $(ECO1)/copy_sweep
	@$(ECO1_COPY_SIM) > $(ECO1)/copy_sweep/sim.log 2>&1 \
		|| { grep 'eco1 copy' $(ECO1)/copy_sweep/sim.log; echo "eco1-copy-coverage: FAIL"; exit 1; }
	@grep 'eco1 copy' $(ECO1)/copy_sweep/sim.log
	@grep -q 'clears met a copy' $(ECO1)/copy_sweep/sim.log || { echo "eco1-copy-coverage: FAIL, no count"; exit 1; }
	@echo "eco1-copy-coverage: PASS"

# A CMD_BUSY limit under what the design takes must fail the sweep
eco1-copy-coverage-selftest: $(ECO1_COPY_FILES)
	@mkdir -p $(ECO1)/copy_sweep
	@if $(ECO1_COPY_SIM) +busy_limit=5 > $(ECO1)/copy_sweep/selftest.log 2>&1; then \
		echo "eco1-copy-coverage-selftest: FAIL, a limit of 5 edges passed"; exit 1; fi
	@grep -q 'over the limit of 5' $(ECO1)/copy_sweep/selftest.log \
		|| { echo "eco1-copy-coverage-selftest: FAIL, the limit is not named"; exit 1; }
	@echo "eco1-copy-coverage-selftest: PASS, a CMD_BUSY limit of 5 edges fails the sweep"
