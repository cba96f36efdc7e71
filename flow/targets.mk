# Targets that the sign-off command does not measure

XCHECK_DIR = $(BUILD)/xcheck

# Later stages give the routed DEF here
LANE_TARGETS_DEF ?= $(LANE)/6_final.def
ENGINE_TARGETS_DEF ?= $(ENGINE)/6_final.def

# Check both levels, so that a failure of the first still shows the second.
# The engine is also counted flat, with every partition expanded.
.PHONY: check-targets
check-targets:
	@status=0; \
	echo "ina_lane: cell targets in $(LANE_TARGETS_DEF)"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py $(LANE_TARGETS_DEF) \
		| sed 's/^/ina_lane: /' || status=1; \
	echo "ina_engine: cell targets in $(ENGINE_TARGETS_DEF)"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py $(ENGINE_TARGETS_DEF) --partition ina_lane=$(LANE_TARGETS_DEF) \
		| sed 's/^/ina_engine: /' || status=1; \
	exit $$status

# Four-state simulation of the RTL through reset
.PHONY: check-x
check-x:
	@mkdir -p $(XCHECK_DIR)
	@test -n '$(XCHECK_SIM)' || { echo "check-x: no simulator command, tools/sim.mk is not included"; exit 1; }
	@python3 scripts/check_x.py --log $(XCHECK_DIR)/xcheck.log --file-list $(XCHECK_FILES) -- $(XCHECK_SIM)

# Scan shift through every chain of the routed partition
SCAN_DIR ?= $(BUILD)/scanshift
SCAN_NETLIST ?= $(LANE)/6_final.v

.PHONY: check-scan
check-scan:
	@mkdir -p $(SCAN_DIR)
	@test -n '$(SCAN_SIM)' || { echo "check-scan: no simulator command, tools/sim.mk is not included"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) -- $(SCAN_SIM)
