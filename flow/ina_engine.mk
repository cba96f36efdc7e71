# Top level: synthesis to placement

ENGINE := $(BUILD)/ina_engine
ENGINE_RTL := $(sort $(wildcard rtl/*.v))
ENGINE_INCLUDES := $(sort $(wildcard rtl/*.vh))
ENGINE_SDC := constraints/ina_engine.func.sdc
ENGINE_FLOW_TCL := flow/common/read_design.tcl

# The partition comes in as its abstract and its slow timing view
LANE_VIEWS ?= $(LANE)/views
ENGINE_LANE_LEF := $(LANE_VIEWS)/ina_lane.lef
ENGINE_LANE_LIB := $(LANE_VIEWS)/ina_lane_ss.lib

# Settings by stage
# Synthesis works harder for speed here, since the table read and its bypasses in the spine
# come out of a default build some 30 ps short of the cycle.
ENGINE_SYNTH_ENV = \
	SYNTH_SOURCES='$(ENGINE_RTL)' \
	SYNTH_PARAMETERS='FOLD_LANES=$(FOLD_LANES)' \
	SYNTH_BLACKBOXES=ina_lane \
	SYNTH_EFFORT=high \
	SYNTH_GOAL=speed \
	LIB_FILES='$(SS_LIB_FILES) $(ENGINE_LANE_LIB)' \
	TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS) $(ENGINE_LANE_LEF)' \
	SDC_FILE='$(ENGINE_SDC)' \
	SYNTH_NETLIST='$(ENGINE)/1_synth.v' \
	SYNTH_REPORTS='$(ENGINE)/reports' \
	THREADS='$(THREADS)'

# The reset synchronizers keep their asynchronous flops, which have no scan twin.
ENGINE_PNR_ENV = \
	DESIGN=ina_engine \
	RESULTS_DIR='$(ENGINE)' \
	REPORTS_DIR='$(ENGINE)/reports' \
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS)' \
	MACRO_LEFS='$(ENGINE_LANE_LEF)' \
	LIB_FILES='$(SS_LIB_FILES) $(ENGINE_LANE_LIB)' \
	SDC_FILE='$(ENGINE_SDC)' \
	SCAN_KEEP_PLAIN='DFFASRHQNx1_*' \
	CHANNEL_WIDTH=6.048 \
	SPINE_WIDTH=50.112 \
	SPINE_UTILIZATION=55 \
	STRIP_ROWS=40 \
	MACRO_HALO=0.54 \
	M5_STRAP_WIDTH=0.12 \
	M5_STRAP_PITCH=4.32 \
	TAP_DISTANCE=25 \
	SIGNAL_LAYERS=M2-M7 \
	DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*' \
	PLACE_DENSITY=0.60 \
	MAX_WIRE_LENGTH=80

# Stamps, which move only when the content of a stage's inputs moves
$(eval $(call content_stamp,ina_engine_synth,$(ENGINE_RTL) $(ENGINE_INCLUDES) $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LEF) tools/synth.tcl,FOLD_LANES=$(FOLD_LANES) VT=$(VT_TAGS)))
$(eval $(call content_stamp,ina_engine_scan,$(ENGINE)/1_synth.v flow/common/scan.tcl $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_floorplan,$(ENGINE)/2_scan.odb flow/ina_engine/floorplan.tcl $(ENGINE_LANE_LEF) $(ENGINE_SDC) $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_pdn,$(ENGINE)/3_floorplan.odb flow/ina_engine/pdn.tcl $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_place,$(ENGINE)/4_pdn.odb flow/ina_engine/place.tcl flow/common/draw.tcl $(ENGINE_SDC) $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))

# Each stamp reads the checkpoint before it, so that checkpoint is made first
$(BUILD)/stamps/ina_engine_synth.sha: $(ENGINE_LANE_LEF)
$(BUILD)/stamps/ina_engine_scan.sha: $(ENGINE)/1_synth.v
$(BUILD)/stamps/ina_engine_floorplan.sha: $(ENGINE)/2_scan.odb
$(BUILD)/stamps/ina_engine_pdn.sha: $(ENGINE)/3_floorplan.odb
$(BUILD)/stamps/ina_engine_place.sha: $(ENGINE)/4_pdn.odb

.PHONY: top-synth top-scan top-floorplan top-pdn top-place
top-synth: $(ENGINE)/1_synth.v
top-scan: $(ENGINE)/2_scan.odb
top-floorplan: $(ENGINE)/3_floorplan.odb
top-pdn: $(ENGINE)/4_pdn.odb
top-place: $(ENGINE)/5_place.odb

# Synthesis, with the partitions as black boxes timed by their view
$(ENGINE)/1_synth.v: $(BUILD)/stamps/ina_engine_synth.sha
	@mkdir -p $(ENGINE)/logs $(ENGINE)/reports
	@echo "ina_engine: synthesis"
	@start=$$(date +%s); \
	env $(ENGINE_SYNTH_ENV) $(SYNTH) ina_engine > $(ENGINE)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(ENGINE)/logs/1_synth.log; exit 1; }; \
	echo "ina_engine: synthesis took $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(ENGINE)/reports/synth_results.txt

# Scan flops
$(ENGINE)/2_scan.odb: $(BUILD)/stamps/ina_engine_scan.sha
	$(call engine_stage,2_scan,flow/common/scan.tcl)

# Floorplan, partitions, pins, taps and clock gates
$(ENGINE)/3_floorplan.odb: $(BUILD)/stamps/ina_engine_floorplan.sha
	$(call engine_stage,3_floorplan,flow/ina_engine/floorplan.tcl)

# Power grid
$(ENGINE)/4_pdn.odb: $(BUILD)/stamps/ina_engine_pdn.sha
	$(call engine_stage,4_pdn,flow/ina_engine/pdn.tcl)

# Placement, its timing, congestion and picture
$(ENGINE)/5_place.odb: $(BUILD)/stamps/ina_engine_place.sha
	$(call engine_stage,5_place,flow/ina_engine/place.tcl)
	@cat $(ENGINE)/reports/5_place_summary.txt
	@sed -n '/Final congestion report/,/^Total/p' $(ENGINE)/logs/5_place.log | tail -1
	@env $(ENGINE_PNR_ENV) LAYOUT_DEF=$(ENGINE)/5_place.def IMAGE=$(ENGINE)/5_place.png \
		$(DRAW) flow/common/draw.tcl > $(ENGINE)/logs/5_place_draw.log 2>&1 \
		|| { tail -20 $(ENGINE)/logs/5_place_draw.log; exit 1; }
	@echo "ina_engine: picture in $(ENGINE)/5_place.png"

# Run one stage of the layout tool with a log and its time
# $(1) stage name, $(2) script
define engine_stage
	@mkdir -p $(ENGINE)/logs $(ENGINE)/reports
	@echo "ina_engine: $(1)"
	@start=$$(date +%s); \
	env $(ENGINE_PNR_ENV) $(PNR) -log $(ENGINE)/logs/$(1).log $(2) > /dev/null 2>&1 \
		|| { tail -30 $(ENGINE)/logs/$(1).log; exit 1; }; \
	echo "ina_engine: $(1) took $$(( $$(date +%s) - start )) s"
endef
