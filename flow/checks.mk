# Floorplan and scan checks of the placed levels

FLOORPLAN_CHECK_LEFS = $(CELL_LEFS) $(SRAM_LEF)
ENGINE_FLOORPLAN_DEF ?= $(ENGINE)/5_place.def
LANE_FLOORPLAN_SPARES ?= $(if $(SPARE_CELLS),--spares $(LANE)/reports/spares.txt)
ENGINE_FLOORPLAN_SPARES ?= $(if $(SPARE_CELLS),--spares $(ENGINE)/reports/spares.txt)
TOP_FLOORPLAN_ARGS = --lef $(FLOORPLAN_CHECK_LEFS) --partition-lef $(ENGINE_LANE_LEF) \
	--settings flow/ina_engine.mk --lane-settings flow/ina_lane.mk

# Run both checks, so that a failure of the first still shows the second
.PHONY: check-floorplan
check-floorplan: lane-place lane-views top-place
	@status=0; \
	echo "ina_lane: floorplan check"; \
	python3 scripts/check_lane_floorplan.py $(LANE)/5_place.def --lef $(FLOORPLAN_CHECK_LEFS) \
		--floorplan-log $(LANE)/logs/3_floorplan.log --settings flow/ina_lane.mk $(LANE_FLOORPLAN_SPARES) \
		| sed 's/^/ina_lane: /' || status=1; \
	echo "ina_engine: floorplan check"; \
	python3 scripts/check_top_floorplan.py $(ENGINE_FLOORPLAN_DEF) $(TOP_FLOORPLAN_ARGS) $(ENGINE_FLOORPLAN_SPARES) \
		| sed 's/^/ina_engine: /' || status=1; \
	exit $$status

# Break one chain between two partitions on a copy of ECO 1's routed top, the layout on which the
# check follows chains into the partitions, and expect the chain traces line alone to fail.
# The DEF is read as it stands, so a missing layout fails instead of starting the ECO's flow.
FLOORPLAN_SELFTEST := $(BUILD)/floorplan_selftest
FLOORPLAN_SELFTEST_DEF ?= $(ECO1)/6_final.def
FLOORPLAN_SELFTEST_PIN := u_lane1 scan_in[3]
FLOORPLAN_SELFTEST_HOST := u_lane1 scan_in[4]

.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@for file in $(FLOORPLAN_SELFTEST_DEF) $(ENGINE_LANE_LEF); do \
		test -s $$file || { echo "check-floorplan-selftest: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FLOORPLAN_SELFTEST)
	@echo "floorplan selftest: $(FLOORPLAN_SELFTEST_DEF) as it stands"
	@status=0; \
	python3 scripts/check_top_floorplan.py $(FLOORPLAN_SELFTEST_DEF) $(TOP_FLOORPLAN_ARGS) \
		> $(FLOORPLAN_SELFTEST)/intact.log || status=$$?; \
	grep -E '^scan chain|passed, [0-9]+ failed' $(FLOORPLAN_SELFTEST)/intact.log | sed 's/^/floorplan selftest: /'; \
	test $$status -eq 0 || { echo "check-floorplan-selftest: FAIL, the intact layout exited $$status"; exit 1; }; \
	grep -q '^scan chain traces .* 21 of 21 traced.* PASS$$' $(FLOORPLAN_SELFTEST)/intact.log \
		|| { echo "check-floorplan-selftest: FAIL, the intact layout does not trace 21 chains"; exit 1; }
	@echo "floorplan selftest: $(FLOORPLAN_SELFTEST_PIN) moved onto the net of $(FLOORPLAN_SELFTEST_HOST)"
	@awk -v pin=' ( $(FLOORPLAN_SELFTEST_PIN) )' -v host=' ( $(FLOORPLAN_SELFTEST_HOST) )' \
		'(at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); cut++ } \
		(at = index($$0, host)) { at += length(host); $$0 = substr($$0, 1, at - 1) pin substr($$0, at); joined++ } \
		{ print } \
		END { exit !(cut == 1 && joined == 1) }' $(FLOORPLAN_SELFTEST_DEF) > $(FLOORPLAN_SELFTEST)/ina_engine_damaged.def \
		|| { echo "check-floorplan-selftest: FAIL, the two pins are not each on exactly one net"; exit 1; }
	@status=0; \
	python3 scripts/check_top_floorplan.py $(FLOORPLAN_SELFTEST)/ina_engine_damaged.def $(TOP_FLOORPLAN_ARGS) \
		> $(FLOORPLAN_SELFTEST)/damaged.log || status=$$?; \
	grep -E '^scan chain|FAIL$$|passed, [0-9]+ failed' $(FLOORPLAN_SELFTEST)/damaged.log | sed 's/^/floorplan selftest: /'; \
	test $$status -eq 1 || { echo "check-floorplan-selftest: FAIL, the damaged layout exited $$status"; exit 1; }; \
	grep -q '^scan chain traces .* 19 of 21 traced to a scan output, scan_in\[3\] .* FAIL$$' $(FLOORPLAN_SELFTEST)/damaged.log \
		|| { echo "check-floorplan-selftest: FAIL, the chain traces line does not name scan_in[3]"; exit 1; }; \
	test "$$(grep -c 'FAIL$$' $(FLOORPLAN_SELFTEST)/damaged.log)" -eq 1 \
		|| { echo "check-floorplan-selftest: FAIL, other lines fail besides the chain traces"; exit 1; }; \
	echo "check-floorplan-selftest: PASS, a chain cut at $(FLOORPLAN_SELFTEST_PIN) fails the chain traces line"
