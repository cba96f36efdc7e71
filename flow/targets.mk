# Targets that the sign-off command does not measure

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_DESIGN ?= designs/ina_engine.json

# Later stages give the routed DEF here
LANE_TARGETS_DEF ?= $(LANE)/6_final.def
ENGINE_TARGETS_DEF ?= $(ENGINE)/6_final.def
LANE_TARGETS_SPARES ?= $(if $(SPARE_CELLS),--spares $(LANE)/reports/spares.txt)
ENGINE_TARGETS_SPARES ?= $(if $(SPARE_CELLS),--spares $(ENGINE)/reports/spares.txt)

# Check both levels, so that a failure of the first still shows the second.
# The engine is also counted flat, with every partition expanded.
.PHONY: check-targets
check-targets:
	@status=0; \
	echo "ina_lane: cell targets in $(LANE_TARGETS_DEF)"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py $(LANE_TARGETS_DEF) $(LANE_TARGETS_SPARES) \
		| sed 's/^/ina_lane: /' || status=1; \
	echo "ina_engine: cell targets in $(ENGINE_TARGETS_DEF)"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py $(ENGINE_TARGETS_DEF) --partition ina_lane=$(LANE_TARGETS_DEF) \
		$(LANE_TARGETS_SPARES) $(ENGINE_TARGETS_SPARES) \
		| sed 's/^/ina_engine: /' || status=1; \
	exit $$status

# Four-state simulation of the RTL through reset
.PHONY: check-x
check-x:
	@mkdir -p $(XCHECK_DIR)
	@test -n '$(XCHECK_SIM)' || { echo "check-x: no simulator command, tools/sim.mk is not included"; exit 1; }
	@python3 scripts/check_x.py --log $(XCHECK_DIR)/xcheck.log --file-list $(XCHECK_FILES) --design $(XCHECK_DESIGN) \
		-- $(XCHECK_SIM)

# Scan shift through every chain of the routed partition, and of the routed top
# with the partition netlist in each of its eight places
SCAN_DIR ?= $(BUILD)/scanshift
SCAN_NETLIST ?= $(LANE)/6_final.v
SCAN_TOP_DIR ?= $(BUILD)/scanshift_top
SCAN_TOP_NETLIST ?= $(ENGINE)/6_final.v

# Check both levels, so that a failure of the first still shows the second
.PHONY: check-scan check-scan-lane check-scan-top
check-scan:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-lane | sed 's/^/ina_lane: /' || status=1; \
	$(MAKE) --no-print-directory check-scan-top | sed 's/^/ina_engine: /' || status=1; \
	exit $$status

check-scan-lane:
	@mkdir -p $(SCAN_DIR)
	@test -n '$(SCAN_SIM)' || { echo "check-scan: no simulator command, tools/sim.mk is not included"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) -- $(SCAN_SIM)

check-scan-top:
	@mkdir -p $(SCAN_TOP_DIR)
	@test -n '$(SCAN_TOP_SIM)' || { echo "check-scan-top: no simulator command, tools/sim.mk is not included"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_scan.py --netlist $(SCAN_TOP_NETLIST) \
		--partition ina_lane=$(SCAN_NETLIST) --chains 21 \
		--through 0-7=u_lane0,u_lane1,u_lane2,u_lane3 --through 8-15=u_lane4,u_lane5,u_lane6,u_lane7 \
		--clock 0-19=pipe_clk --clock 20=fabric_clk \
		--testbench tests/scan_shift_top_tb.sv --work $(SCAN_TOP_DIR) -- $(SCAN_TOP_SIM)
