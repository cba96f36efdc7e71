# Top level: synthesis to routing

ENGINE := $(BUILD)/ina_engine
ENGINE_RTL := $(sort $(wildcard rtl/*.v))
ENGINE_INCLUDES := $(sort $(wildcard rtl/*.vh))
ENGINE_SDC := constraints/ina_engine$(GRADE_SUFFIX).func.sdc
ENGINE_FLOW_TCL := flow/common/read_design.tcl

# Synthesis reads the RTL as released, or a patched copy of it that make writes first
ENGINE_SYNTH_RTL ?= $(ENGINE_RTL)
ENGINE_SYNTH_INCLUDES ?= $(ENGINE_INCLUDES)
ENGINE_SYNTH_SOURCES ?=

# The partition comes in as its abstract and its timing views
LANE_VIEWS ?= $(LANE)/views
ENGINE_LANE_LEF := $(LANE_VIEWS)/ina_lane.lef
ENGINE_LANE_LIB := $(LANE_VIEWS)/ina_lane_ss.lib
ENGINE_LANE_LIB_FF := $(LANE_VIEWS)/ina_lane_ff.lib

# Settings by stage
# Synthesis works harder for speed here, since the table read and its bypasses in the spine
# come out of a default build some 30 ps short of the cycle.
ENGINE_SYNTH_ENV = \
	SYNTH_SOURCES='$(ENGINE_SYNTH_RTL)' \
	SYNTH_PARAMETERS='FOLD_LANES=$(FOLD_LANES)' \
	SYNTH_BLACKBOXES=ina_lane \
	SYNTH_EFFORT=high \
	SYNTH_GOAL=speed \
	LIB_FILES='$(SYNTH_SS_LIB_FILES) $(ENGINE_LANE_LIB)' \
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
	SCAN_GROUPS='pipe_clk {16 17 18 19} fabric_clk {20}' \
	SCAN_NOT_LAST='*_sync.stage1*' \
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
	MAX_WIRE_LENGTH=80 \
	$(GRID_ENV)$(if $(ENGINE_SPINE_WIDTH), SPINE_FIXED_WIDTH=$(ENGINE_SPINE_WIDTH))$(if $(SPARE_CELLS), $(ENGINE_SPARE_ENV))

# Spare clusters of release 1.3, two flops each, in the spine and by the channels' registers
# Clusters move further when the crowded spine is legalized than in the partition, so a register
# left within 0.25 um of the reach gets a cluster of its own.
ENGINE_SPARE_ENV = $(SPARE_CLUSTER_ENV) \
	SPARE_TABLE=$(ENGINE)/reports/spares.txt \
	SPARE_FLOPS=2 \
	SPARE_MULTIPLE=1 \
	SPARE_KEEP=0.25

# The stages from the clock tree on time both corners in each session
# HOLD_CELLS are the delay cells that hold repair may use despite DONT_USE.
ENGINE_BACKEND_ENV = \
	CORNERS='ss ff' \
	HOLD_CELLS='HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R' \
	LIB_FILES_SS='$(SS_LIB_FILES) $(ENGINE_LANE_LIB)' \
	LIB_FILES_FF='$(FF_LIB_FILES) $(ENGINE_LANE_LIB_FF)' \
	DELAY_CELLS='$(foreach vt,R L,BUFx2_ASAP7_75t_$(vt) BUFx3_ASAP7_75t_$(vt) BUFx4_ASAP7_75t_$(vt) BUFx4f_ASAP7_75t_$(vt))' \
	AREA_PER_PERIOD=20 \
	SETUP_MARGIN=10 \
	HOLD_MARGIN=0

# The spine's tap is matched to the partition pins within this many ps, after the tree is built
# and again on the extracted wires
ENGINE_TAP_TOLERANCE := 3

# H-tree, spine branch and leaves
# The spine's registers and the registers far from it are delayed to the partitions' own
# registers, whose insertion comes from the partition's views. Delay chains are of LVT cells,
# whose delay follows the trees' from corner to corner better than RVT cells do.
ENGINE_CTS_ENV = \
	PARTITION_LIB='$(ENGINE_LANE_LIB)' \
	PARTITION_LIB_FF='$(ENGINE_LANE_LIB_FF)' \
	SPINE_CLOCK_REACH=50 \
	HTREE_BUFFER=BUFx12f_ASAP7_75t_L \
	GATE_DRIVER=BUFx12f_ASAP7_75t_L \
	TAP_BUFFER=BUFx16f_ASAP7_75t_L \
	LEAF_BUFFER=BUFx4f_ASAP7_75t_L \
	DELAY_BUFFER=BUFx2_ASAP7_75t_L \
	HTREE_EDGE_OFFSET=3 \
	SPINE_BRANCH_INSET=8 \
	TRUNK_LAYER=M7 \
	HTREE_LAYER=M6 \
	HTREE_LENGTH_MATCH=2 \
	TAP_TOLERANCE=$(ENGINE_TAP_TOLERANCE) \
	LEAF_TOLERANCE=8 \
	MATCH_SAMPLE=200 \
	CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
	CTS_MAX_SKEW=30 \
	CTS_CLUSTER_SIZE=30

# Routing
# Detailed routing starts only from a global route without overflow whose setup and hold are
# within these gates. The setup gate is 5% of the period, the margin that placement is held
# to, since detailed routing and its repair on extracted wires have gained 20 to 40 ps.
ENGINE_ROUTE_ENV = \
	TAP_TOLERANCE=$(ENGINE_TAP_TOLERANCE) \
	TAP_TRIM_CELLS='$(foreach size,2 3 4 4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)' \
	ROUTE_HOLD_MARGIN=-0.1 \
	ROUTED_HOLD_MARGIN=2 \
	ROUTE_SETUP_GATE=32 \
	ROUTE_HOLD_GATE=5 \
	ROUTE_SEED=1 \
	FILL_CELLS='$(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt:VT=) FILLER_ASAP7_75t_$(vt:VT=))' \
	RCX_RULES='$(PLATFORM_DIR)/rcx_patterns.rules'

# ECO on the routed wires
# The spine's pipe outputs are held to this much more hold, what the derates take from them
# when timed flat (the plan, section Clock tree).
ENGINE_ECO_ENV = \
	PORT_HOLD_OFFSET=30 \
	$(if $(ENGINE_PORT_SETUP_OFFSET),PORT_SETUP_OFFSET=$(ENGINE_PORT_SETUP_OFFSET) ECO_SETUP_MARGIN=5 ECO_MORE_ROUNDS=1)$(if $(SPARE_CELLS), $(ENGINE_MATCH_ENV))

# Release 1.3's top matches the arrivals of both clocks to release 1.0's after routing, at the
# root of the H-tree and of the fabric clock's tree, as its partition does (the plan, section
# Spare cells). 1.0's arrivals are measured with 1.0's partition views.
ENGINE_CLOCK_REFERENCE := $(BUILD)/clock_reference/ina_engine.txt
ENGINE_MATCH_ENV = \
	MATCH_REFERENCE=$(ENGINE_CLOCK_REFERENCE) \
	MATCH_CLOCKS='pipe_clk fabric_clk' \
	MATCH_BRANCH_LIMIT=8 \
	MATCH_ROUNDS=3 \
	MATCH_TOLERANCE=2 \
	MATCH_SIZES='BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L' \
	MATCH_DELAY_CELLS='$(foreach vt,L R,BUFx2_ASAP7_75t_$(vt) BUFx3_ASAP7_75t_$(vt) BUFx4_ASAP7_75t_$(vt) BUFx4f_ASAP7_75t_$(vt))'

# Clock tree report, with the specification's targets as its limits
ENGINE_CLOCK_ENV = \
	PARTITION_LIB='$(ENGINE_LANE_LIB)' \
	PARTITION_LIB_FF='$(ENGINE_LANE_LIB_FF)' \
	SPREAD_LIMIT=15 \
	SKEW_LIMIT=120 \
	INSERTION_LIMIT=650 \
	CLOCK_HOP_LIMIT=150
ENGINE_BACKEND_TCL := flow/common/read_design.tcl flow/common/read_corners.tcl flow/common/repair.tcl

# Stamps, which move only when the content of a stage's inputs moves
$(eval $(call content_stamp,ina_engine_synth,$(ENGINE_SYNTH_RTL) $(ENGINE_SYNTH_INCLUDES) $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LEF) tools/synth.tcl,FOLD_LANES=$(FOLD_LANES) VT=$(VT_TAGS)))
$(eval $(call content_stamp,ina_engine_scan,$(ENGINE)/1_synth.v flow/common/scan.tcl $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_floorplan,$(ENGINE)/2_scan.odb flow/ina_engine/floorplan.tcl $(ENGINE_LANE_LEF) $(ENGINE_SDC) $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_pdn,$(ENGINE)/3_floorplan.odb flow/ina_engine/pdn.tcl $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_place,$(ENGINE)/4_pdn.odb flow/ina_engine/place.tcl $(if $(SPARE_CELLS),flow/common/spares.tcl scripts/spare_grid.py) flow/common/draw.tcl $(ENGINE_SDC) $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_stitch,$(ENGINE)/5_place.odb flow/common/stitch.tcl $(ENGINE_SDC) $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV)))
$(eval $(call content_stamp,ina_engine_cts,$(ENGINE)/5_1_stitch.odb flow/ina_engine/cts.tcl flow/ina_engine/clock_nodes.tcl $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LIB_FF) $(ENGINE_BACKEND_TCL),$(subst ',,$(ENGINE_PNR_ENV) $(ENGINE_BACKEND_ENV) $(ENGINE_CTS_ENV))))
$(eval $(call content_stamp,ina_engine_grt,$(ENGINE)/5_cts.odb flow/ina_engine/grt.tcl flow/ina_engine/clock_nodes.tcl $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LIB_FF) $(ENGINE_BACKEND_TCL),$(subst ',,$(ENGINE_PNR_ENV) $(ENGINE_BACKEND_ENV) $(ENGINE_ROUTE_ENV))))
$(eval $(call content_stamp,ina_engine_route,$(ENGINE)/6_1_grt.odb flow/ina_engine/route.tcl $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LIB_FF) $(ENGINE_BACKEND_TCL),$(subst ',,$(ENGINE_PNR_ENV) $(ENGINE_BACKEND_ENV) $(ENGINE_ROUTE_ENV))))
$(eval $(call content_stamp,ina_engine_eco,$(ENGINE)/6_2_route.odb flow/ina_engine/eco.tcl flow/ina_engine/clock_nodes.tcl flow/ina_engine/report.tcl flow/common/draw.tcl $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LIB_FF) $(ENGINE_BACKEND_TCL) $(if $(SPARE_CELLS),flow/common/figures.tcl flow/common/match_arrivals.tcl $(ENGINE_CLOCK_REFERENCE)),$(subst ',,$(ENGINE_PNR_ENV) $(ENGINE_BACKEND_ENV) $(ENGINE_ROUTE_ENV) $(ENGINE_ECO_ENV))))
$(eval $(call content_stamp,ina_engine_clock_reference,$(SPARE_REFERENCE)/ina_engine/6_final.odb $(SPARE_REFERENCE)/ina_lane/views/ina_lane.lef $(SPARE_REFERENCE)/ina_lane/views/ina_lane_ss.lib $(SPARE_REFERENCE)/ina_lane/views/ina_lane_ff.lib flow/common/clock_reference.tcl flow/common/figures.tcl $(ENGINE_SDC) $(ENGINE_FLOW_TCL),$(subst ',,$(ENGINE_PNR_ENV))))

$(eval $(call content_stamp,ina_engine_gds,$(ENGINE)/6_final.def $(LANE)/6_final.gds $(ENGINE_LANE_LEF) flow/common/gds.py,$(CELL_GDS) $(CELL_LEFS) $(SRAM_LEF)))

# Hand-off views of the routed top for the pipe's integrator, each corner in a session of its own
ENGINE_VIEWS_ENV = VIEWS_CHECKPOINT=$(ENGINE)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
$(eval $(call content_stamp,ina_engine_views,$(ENGINE)/6_final.odb flow/common/views.tcl $(ENGINE_SDC) $(ENGINE_LANE_LIB) $(ENGINE_LANE_LIB_FF) $(ENGINE_FLOW_TCL),$(ENGINE_PNR_ENV) $(ENGINE_VIEWS_ENV)))

# Each stamp reads the checkpoint before it, so that checkpoint is made first
$(BUILD)/stamps/ina_engine_synth.sha: $(ENGINE_LANE_LEF) $(ENGINE_SYNTH_SOURCES)
$(BUILD)/stamps/ina_engine_scan.sha: $(ENGINE)/1_synth.v
$(BUILD)/stamps/ina_engine_floorplan.sha: $(ENGINE)/2_scan.odb
$(BUILD)/stamps/ina_engine_pdn.sha: $(ENGINE)/3_floorplan.odb
$(BUILD)/stamps/ina_engine_place.sha: $(ENGINE)/4_pdn.odb
$(BUILD)/stamps/ina_engine_stitch.sha: $(ENGINE)/5_place.odb
$(BUILD)/stamps/ina_engine_cts.sha: $(ENGINE)/5_1_stitch.odb
$(BUILD)/stamps/ina_engine_grt.sha: $(ENGINE)/5_cts.odb
$(BUILD)/stamps/ina_engine_route.sha: $(ENGINE)/6_1_grt.odb
$(BUILD)/stamps/ina_engine_eco.sha: $(ENGINE)/6_2_route.odb $(if $(SPARE_CELLS),$(ENGINE_CLOCK_REFERENCE))
$(BUILD)/stamps/ina_engine_gds.sha: $(ENGINE)/6_final.def $(LANE)/6_final.gds
$(BUILD)/stamps/ina_engine_views.sha: $(ENGINE)/6_final.odb

.PHONY: top-synth top-scan top-floorplan top-pdn top-place top-stitch top-cts top-grt top-route top-gds top-views
top-synth: $(ENGINE)/1_synth.v
top-scan: $(ENGINE)/2_scan.odb
top-floorplan: $(ENGINE)/3_floorplan.odb
top-pdn: $(ENGINE)/4_pdn.odb
top-place: $(ENGINE)/5_place.odb
top-stitch: $(ENGINE)/5_1_stitch.odb
top-cts: $(ENGINE)/5_cts.odb $(ENGINE)/reports/5_cts_clock.txt
top-grt: $(ENGINE)/6_1_grt.odb $(ENGINE)/reports/6_1_grt_clock.txt
top-route: $(ENGINE)/6_final.odb $(ENGINE)/reports/6_final_clock.txt
	@$(MAKE) --no-print-directory flat-timing
top-gds: $(ENGINE)/6_final.gds
top-views: $(ENGINE)/views/ina_engine.lef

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

# The spine's scan chains, stitched by location
$(ENGINE)/5_1_stitch.odb: $(BUILD)/stamps/ina_engine_stitch.sha
	$(call engine_stage,5_1_stitch,flow/common/stitch.tcl)
	@grep '^stitch: ' $(ENGINE)/logs/5_1_stitch.log | sed 's/^stitch: /ina_engine: /'

# H-tree by script, the spine's and the register clock's trees, and repair
$(ENGINE)/5_cts.def $(ENGINE)/5_cts.v: $(ENGINE)/5_cts.odb

$(ENGINE)/5_cts.odb: $(BUILD)/stamps/ina_engine_cts.sha
	$(call engine_stage,5_cts,flow/ina_engine/cts.tcl,$(ENGINE_BACKEND_ENV) $(ENGINE_CTS_ENV))
	@grep '^cts: ' $(ENGINE)/logs/5_cts.log | sed 's/^cts: /ina_engine: /'
	@sed 's/^/ina_engine: /' $(ENGINE)/reports/5_cts_summary.txt

$(ENGINE)/reports/5_cts_clock.txt: $(ENGINE)/5_cts.odb scripts/clock_tree_report.tcl
	$(call engine_clock_report,5_cts,placement)

# Global route, repair on its wires, and the gate for detailed routing
$(ENGINE)/6_1_grt.def: $(ENGINE)/6_1_grt.odb

$(ENGINE)/6_1_grt.odb: $(BUILD)/stamps/ina_engine_grt.sha
	$(call engine_stage,6_1_grt,flow/ina_engine/grt.tcl,$(ENGINE_BACKEND_ENV) $(ENGINE_ROUTE_ENV))
	@sed 's/^/ina_engine: /' $(ENGINE)/reports/6_1_grt_summary.txt

$(ENGINE)/reports/6_1_grt_clock.txt: $(ENGINE)/6_1_grt.odb scripts/clock_tree_report.tcl
	$(call engine_clock_report,6_1_grt,global_routing)

# Detailed route
$(ENGINE)/6_2_route.odb: $(BUILD)/stamps/ina_engine_route.sha
	$(call engine_stage,6_route,flow/ina_engine/route.tcl,$(ENGINE_BACKEND_ENV) $(ENGINE_ROUTE_ENV))

# ECO on the routed wires (timing repair and the spine tap trim) and fill, then timing at each
# corner in a session of its own and a picture
$(ENGINE)/6_final.def $(ENGINE)/6_final.v $(ENGINE)/6_final_ss.spef $(ENGINE)/6_final_ff.spef: $(ENGINE)/6_final.odb

$(ENGINE)/6_final.odb: $(BUILD)/stamps/ina_engine_eco.sha
	$(call engine_stage,6_3_eco,flow/ina_engine/eco.tcl,$(ENGINE_BACKEND_ENV) $(ENGINE_ROUTE_ENV) $(ENGINE_ECO_ENV))
	@sed 's/^/ina_engine: /' $(ENGINE)/reports/6_eco_figures.txt $(ENGINE)/reports/6_route_summary.txt
	$(call engine_stage,6_report_ss,flow/ina_engine/report.tcl,$(ENGINE_ROUTE_ENV) CORNER=ss LIB_FILES='$(SS_LIB_FILES) $(ENGINE_LANE_LIB)')
	$(call engine_stage,6_report_ff,flow/ina_engine/report.tcl,$(ENGINE_ROUTE_ENV) CORNER=ff LIB_FILES='$(FF_LIB_FILES) $(ENGINE_LANE_LIB_FF)')
	@cat $(ENGINE)/reports/6_final_ss_summary.txt $(ENGINE)/reports/6_final_ff_summary.txt | sed 's/^/ina_engine: /'
	@env $(ENGINE_PNR_ENV) LAYOUT_DEF=$(ENGINE)/6_final.def IMAGE=$(ENGINE)/6_final.png \
		$(DRAW) flow/common/draw.tcl > $(ENGINE)/logs/6_final_draw.log 2>&1 \
		|| { tail -20 $(ENGINE)/logs/6_final_draw.log; exit 1; }
	@echo "ina_engine: picture in $(ENGINE)/6_final.png"

# Clock arrivals of the reference's routed top with the reference's partition views, read as they stand
$(ENGINE_CLOCK_REFERENCE): $(BUILD)/stamps/ina_engine_clock_reference.sha
	@mkdir -p $(@D) $(ENGINE)/logs
	@env $(ENGINE_PNR_ENV) $(ENGINE_BACKEND_ENV) MACRO_LEFS=$(SPARE_REFERENCE)/ina_lane/views/ina_lane.lef \
		LIB_FILES_SS='$(SS_LIB_FILES) $(SPARE_REFERENCE)/ina_lane/views/ina_lane_ss.lib' \
		LIB_FILES_FF='$(FF_LIB_FILES) $(SPARE_REFERENCE)/ina_lane/views/ina_lane_ff.lib' \
		REFERENCE_DB=$(SPARE_REFERENCE)/ina_engine/6_final.odb REFERENCE_FILE=$@ RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		$(PNR) -log $(ENGINE)/logs/clock_reference.log flow/common/clock_reference.tcl > /dev/null 2>&1 \
		|| { tail -20 $(ENGINE)/logs/clock_reference.log; exit 1; }
	@grep '^reference: ' $(ENGINE)/logs/clock_reference.log | sed 's/^/ina_engine: /'

# GDS, merged from the routed DEF, the partition's GDS and the cells' drawings
$(ENGINE)/6_final.gds: $(BUILD)/stamps/ina_engine_gds.sha
	@echo "ina_engine: 6_final.gds"
	@start=$$(date +%s); \
	env LAYOUT_DEF=$(ENGINE)/6_final.def GDS_FILE=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(ENGINE_LANE_LEF) $(SRAM_LEF)' \
		CELL_GDS='$(CELL_GDS)' BLOCK_GDS='$(LANE)/6_final.gds' \
		$(GDS_MERGE) flow/common/gds.py > $(ENGINE)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(ENGINE)/logs/6_gds.log; exit 1; }; \
	echo "ina_engine: 6_final.gds took $$(( $$(date +%s) - start )) s"
	@grep '^gds: ' $(ENGINE)/logs/6_gds.log

# Abstract and timing views of the routed top, with the partitions' views inside
$(ENGINE)/views/ina_engine_ss.lib $(ENGINE)/views/ina_engine_ff.lib $(ENGINE)/views/ina_engine_tt.lib: $(ENGINE)/views/ina_engine.lef

$(ENGINE)/views/ina_engine.lef: $(BUILD)/stamps/ina_engine_views.sha
	$(call engine_stage,7_views_ss,flow/common/views.tcl,$(ENGINE_VIEWS_ENV) CORNER=ss ABSTRACT_LEF=$(ENGINE)/views/ina_engine.lef)
	$(call engine_stage,7_views_ff,flow/common/views.tcl,$(ENGINE_VIEWS_ENV) CORNER=ff LIB_FILES='$(FF_LIB_FILES) $(ENGINE_LANE_LIB_FF)')
	$(call engine_stage,7_views_tt,flow/common/views.tcl,$(ENGINE_VIEWS_ENV) CORNER=tt LIB_FILES='$(TT_LIB_FILES) $(LANE_VIEWS)/ina_lane_tt.lib')
	@grep -h '^views: ' $(ENGINE)/logs/7_views_*.log

$(ENGINE)/reports/6_final_clock.txt: $(ENGINE)/6_final.odb scripts/clock_tree_report.tcl
	$(call engine_clock_report,6_final,extracted,SPEF_SS=$(ENGINE)/6_final_ss.spef SPEF_FF=$(ENGINE)/6_final_ff.spef)

# Run one stage of the layout tool with a log and its time
# $(1) stage name, $(2) script, $(3) further settings
define engine_stage
	@mkdir -p $(ENGINE)/logs $(ENGINE)/reports
	@echo "ina_engine: $(1)"
	@start=$$(date +%s); \
	env $(ENGINE_PNR_ENV) $(3) $(PNR) -log $(ENGINE)/logs/$(1).log $(2) > /dev/null 2>&1 \
		|| { tail -30 $(ENGINE)/logs/$(1).log; exit 1; }; \
	echo "ina_engine: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Measure the clock tree of a checkpoint, which fails on a target that it misses
# $(1) checkpoint name, $(2) parasitics, $(3) further settings
define engine_clock_report
	@echo "ina_engine: clock tree of $(1)"
	@env $(ENGINE_PNR_ENV) $(ENGINE_BACKEND_ENV) $(ENGINE_CLOCK_ENV) $(3) CHECKPOINT=$(ENGINE)/$(1).odb \
		PARASITICS=$(2) CLOCK_REPORT=$@ $(PNR) -log $(ENGINE)/logs/$(1)_clock.log scripts/clock_tree_report.tcl \
		> /dev/null 2>&1 && status=0 || status=$$?; \
	grep '^clock report: ' $(ENGINE)/logs/$(1)_clock.log | sed 's/^clock report: /ina_engine: /'; \
	exit $$status
endef
