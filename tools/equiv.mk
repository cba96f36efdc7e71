# Equivalence of each level's placed netlist with its RTL

EQCHECK ?= eqcheck
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_ENV = GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' THREADS='$(THREADS)' \
	EQUIV_DIR='$(EQUIV_DIR)' EQUIV_IGNORED_CELLS='$(EQUIV_IGNORED_CELLS)'

# Tap and filler cells have no function and no timing view
EQUIV_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# The last netlist of each level's flow, both routed
# These are named from BUILD, since this file is read before the flow's.
LANE_EQUIV_NETLIST ?= $(BUILD)/ina_lane/6_final.v
ENGINE_EQUIV_NETLIST ?= $(BUILD)/ina_engine/6_final.v

# Settings by level
LANE_EQUIV_ENV = \
	EQUIV_TOP=ina_lane \
	EQUIV_SOURCES='$(filter %.v,$(LANE_RTL))' \
	EQUIV_PARAMETERS='FOLD_LANES=$(FOLD_LANES)' \
	EQUIV_LIB_FILES='$(SS_LIB_FILES)' \
	EQUIV_BOXES=fakeregfile_128x64 \
	EQUIV_NETLIST='$(LANE_EQUIV_NETLIST)' \
	EQUIV_SDC='$(LANE_SDC)' \
	EQUIV_CLOCKS=pipe_clk \
	EQUIV_CONSTANTS='scan_en=0' \
	EQUIV_SCAN_OUTPUTS=scan_out \
	EQUIV_WALL=600

ENGINE_EQUIV_ENV = \
	EQUIV_TOP=ina_engine \
	EQUIV_SOURCES='$(ENGINE_SYNTH_RTL)' \
	EQUIV_PARAMETERS='FOLD_LANES=$(FOLD_LANES)' \
	EQUIV_LIB_FILES='$(SS_LIB_FILES)' \
	EQUIV_BOXES=ina_lane \
	EQUIV_NETLIST='$(ENGINE_EQUIV_NETLIST)' \
	EQUIV_SDC='$(ENGINE_SDC)' \
	EQUIV_CLOCKS='pipe_clk fabric_clk' \
	EQUIV_CONSTANTS='scan_en=0 scan_mode=0' \
	EQUIV_SCAN_OUTPUTS=scan_out \
	EQUIV_WALL=3600

.PHONY: lane-equiv top-equiv
lane-equiv: $(LANE_EQUIV_NETLIST)
	@env $(EQUIV_ENV) $(LANE_EQUIV_ENV) bash tools/equiv/check.sh

top-equiv: $(ENGINE_EQUIV_NETLIST)
	@env $(EQUIV_ENV) $(ENGINE_EQUIV_ENV) bash tools/equiv/check.sh

# Refuse a netlist that its placement did not write with the checkpoint
$(BUILD)/ina_lane/5_place.v $(BUILD)/ina_engine/5_place.v: %/5_place.v: %/5_place.odb
	@if [ ! -f $@ ] || [ $< -nt $@ ]; then \
		echo "equiv: FAIL, $@ is missing or older than $<, so the placement must write it"; exit 1; \
	fi

# The same for the routed levels
$(BUILD)/ina_lane/6_final.v $(BUILD)/ina_engine/6_final.v: %/6_final.v: %/6_final.odb
	@if [ ! -f $@ ] || [ $< -nt $@ ]; then \
		echo "equiv: FAIL, $@ is missing or older than $<, so the routing must write it"; exit 1; \
	fi
