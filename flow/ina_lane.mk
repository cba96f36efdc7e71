# Lane partition: synthesis to placement and views

LANE := $(BUILD)/ina_lane
LANE_RTL := rtl/ina_sizing.vh rtl/ina_lane.v rtl/ina_fold_pair.v rtl/ina_sat_add.v rtl/ina_sram_128x64.v
LANE_SDC := constraints/ina_lane.func.sdc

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
CELL_LEFS ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)

# Settings by stage
LANE_SYNTH_ENV = \
	SYNTH_SOURCES='$(filter %.v,$(LANE_RTL))' \
	SYNTH_PARAMETERS='FOLD_LANES=$(FOLD_LANES)' \
	LIB_FILES='$(SS_LIB_FILES)' \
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
	PLACE_DENSITY=0.70 \
	DONT_USE='*x1p*_ASAP7* *xp*_ASAP7*'

LANE_FLOW_TCL := flow/common/read_design.tcl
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
$(eval $(call content_stamp,ina_lane_place,$(LANE)/4_pdn.odb flow/common/place.tcl flow/common/draw.tcl $(LANE_SDC) $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS)))
$(eval $(call content_stamp,ina_lane_views,$(LANE)/5_place.odb flow/common/views.tcl $(LANE_SDC) $(LANE_FLOW_TCL),$(LANE_STAMP_SETTINGS)))

# Each stamp reads the checkpoint before it, so that checkpoint is made first
$(BUILD)/stamps/ina_lane_scan.sha: $(LANE)/1_synth.v
$(BUILD)/stamps/ina_lane_floorplan.sha: $(LANE)/2_scan.odb
$(BUILD)/stamps/ina_lane_pdn.sha: $(LANE)/3_floorplan.odb
$(BUILD)/stamps/ina_lane_place.sha: $(LANE)/4_pdn.odb
$(BUILD)/stamps/ina_lane_views.sha: $(LANE)/5_place.odb

.PHONY: lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-views
lane-synth: $(LANE)/1_synth.v
lane-scan: $(LANE)/2_scan.odb
lane-floorplan: $(LANE)/3_floorplan.odb
lane-pdn: $(LANE)/4_pdn.odb
lane-place: $(LANE)/5_place.odb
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

# Abstract and timing views, each corner in a session of its own
$(LANE)/views/ina_lane_ss.lib $(LANE)/views/ina_lane_ff.lib $(LANE)/views/ina_lane_tt.lib: $(LANE)/views/ina_lane.lef

$(LANE)/views/ina_lane.lef: $(BUILD)/stamps/ina_lane_views.sha
	$(call lane_stage,6_views_ss,flow/common/views.tcl,CORNER=ss ABSTRACT_LEF=$(LANE)/views/ina_lane.lef)
	$(call lane_stage,6_views_ff,flow/common/views.tcl,CORNER=ff LIB_FILES='$(FF_LIB_FILES)')
	$(call lane_stage,6_views_tt,flow/common/views.tcl,CORNER=tt LIB_FILES='$(TT_LIB_FILES)')
