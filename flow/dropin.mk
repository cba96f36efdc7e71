# Drop-in checks of the speed grade and of release 1.3 against release 1.0

DROPIN_REFERENCE ?= build
DROPIN := $(BUILD)/dropin
LIBERTY_GRADES := $(BUILD)/liberty_grades

# Stop unless a grade or release 1.3 is given
define dropin_needs_grade
@test -n "$(CONFIG_SUFFIX)" || { echo "$@: give GRADE=1750 or SPARE=1, release 1.0 in $(DROPIN_REFERENCE) is the reference"; exit 1; }
endef

# Compare pins of both levels, the partition first. The abstracts are read as they stand, so
# a grade without them fails instead of starting a rebuild.
.PHONY: check-dropin
check-dropin:
	$(dropin_needs_grade)
	@status=0; \
	for level in ina_lane ina_engine; do \
		echo "$$level: drop-in check against $(DROPIN_REFERENCE)"; \
		python3 scripts/check_dropin.py $(DROPIN_REFERENCE)/$$level/views/$$level.lef \
			$(BUILD)/$$level/views/$$level.lef --macro $$level | sed "s/^/$$level: /" || status=1; \
	done; \
	exit $$status

# Damage a copy of the partition's abstract and expect the check to name the pins
DROPIN_SELFTEST_LEF := $(DROPIN_REFERENCE)/ina_lane/views/ina_lane.lef
DROPIN_MOVED_PIN := ctl_fold
DROPIN_LAYER_PIN := ctl_read

.PHONY: check-dropin-selftest
check-dropin-selftest:
	@mkdir -p $(DROPIN)
	@echo "dropin selftest: $(DROPIN_MOVED_PIN) moved up 0.054 um, $(DROPIN_LAYER_PIN) put on M6"
	@awk '$$1 == "PIN" { pin = $$2 } \
		$$1 == "END" && $$2 == pin { pin = "" } \
		pin == "$(DROPIN_MOVED_PIN)" && $$1 == "RECT" { $$3 += 0.054; $$5 += 0.054; moved = 1 } \
		pin == "$(DROPIN_LAYER_PIN)" && $$1 == "LAYER" { $$2 = "M6"; layered = 1 } \
		{ print } \
		END { exit !(moved && layered) }' $(DROPIN_SELFTEST_LEF) > $(DROPIN)/ina_lane_damaged.lef
	@status=0; \
	python3 scripts/check_dropin.py $(DROPIN_SELFTEST_LEF) $(DROPIN)/ina_lane_damaged.lef --macro ina_lane \
		> $(DROPIN)/selftest.log || status=$$?; \
	sed 's/^/dropin selftest: /' $(DROPIN)/selftest.log; \
	test $$status -eq 1 || { echo "check-dropin-selftest: FAIL, the check exited $$status"; exit 1; }; \
	for pin in $(DROPIN_MOVED_PIN) $(DROPIN_LAYER_PIN); do \
		grep -q "pin $$pin:" $(DROPIN)/selftest.log || { echo "check-dropin-selftest: FAIL, $$pin is not named"; exit 1; }; \
	done; \
	echo "check-dropin-selftest: PASS"

# Compare the top's timing models at every corner
.PHONY: compare-liberty-grades
compare-liberty-grades:
	$(dropin_needs_grade)
	@python3 scripts/compare_liberty_grades.py $(DROPIN_REFERENCE)/ina_engine/views $(ENGINE)/views \
		--cell ina_engine --corners ss tt ff --report $(LIBERTY_GRADES)/table.txt
