# Clock check of the routed top

CLOCKS ?= $(BUILD)/clocks
CLOCKS_THREADS ?= 1
CLOCKS_CORNERS := ss tt ff

# Routed layout, partition views and constraints, read as they stand when the check runs
CLOCKS_LAYOUT ?= $(ENGINE)
CLOCKS_SDC ?= $(ENGINE_SDC)
CLOCKS_PARTITIONS ?= ina_lane
CLOCKS_LIBS_ss ?= $(SS_LIB_FILES) $(ENGINE_LANE_LIB)
CLOCKS_LIBS_tt ?= $(TT_LIB_FILES) $(LANE_VIEWS)/ina_lane_tt.lib
CLOCKS_LIBS_ff ?= $(FF_LIB_FILES) $(ENGINE_LANE_LIB_FF)

# The route extracts the slow and fast corners only. The kit has one set of RC
# rules, so the typical corner's wires are extracted here with the same rules.
CLOCKS_EXTRACTED ?= tt
CLOCKS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
clocks_spef = $(if $(filter $(1),$(CLOCKS_EXTRACTED)),$(CLOCKS)/6_final_$(1).spef,$(CLOCKS_LAYOUT)/6_final_$(1).spef)

# Limits of sign-off's clocks check for ASAP7
CLOCK_SLEW_LIMIT ?= 60
CLOCK_SLEW_CORNER ?= tt
PORT_SKEW_PERCENT ?= 5
PORT_SKEW_FLOOR ?= 30

# A grade or release 1.3 must keep release 1.0's clock arrivals at SS and FF, since the chip's clock tree is balanced for 1.0
CLOCKS_REFERENCE ?= build/clocks
CLOCKS_ARRIVAL_LIMIT ?= 5
# The scan chains are stitched by location, so their end registers differ from layout to layout,
# and the scan ports carry no functional timing.
CLOCKS_ARRIVAL_SKIP ?= scan_in* scan_out*
# Release 1.3 carries ECO 1's function, which adds and removes port registers; those are judged by
# 1.0's registers of their port.
CLOCKS_ARRIVAL_OPTIONS ?= $(if $(SPARE_CELLS),--by-port)
CLOCKS_SELFTEST ?= $(BUILD)/clocks_selftest

CLOCKS_ENV = \
	CHECKPOINT=$(CLOCKS_LAYOUT)/6_final.odb \
	SDC_FILE=$(CLOCKS_SDC) \
	PARTITION_CELLS='$(CLOCKS_PARTITIONS)' \
	CLOCKS_DIR=$(CLOCKS) \
	CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	CLOCK_SLEW_CORNER=$(CLOCK_SLEW_CORNER) \
	PORT_SKEW_PERCENT=$(PORT_SKEW_PERCENT) \
	PORT_SKEW_FLOOR=$(PORT_SKEW_FLOOR)

# Extract a corner's wires into the check's own folder
# The routed database is no prerequisite, so that the check never rebuilds the layout.
$(CLOCKS)/6_final_%.spef: FORCE
	@test -s $(CLOCKS_LAYOUT)/6_final.odb || { echo "clocks: $(CLOCKS_LAYOUT)/6_final.odb is missing"; exit 1; }
	@if test -s $@ && test ! $(CLOCKS_LAYOUT)/6_final.odb -nt $@; then \
		echo "clocks: $@ is up to date"; \
	else \
		mkdir -p $(CLOCKS)/logs && \
		env $(CLOCKS_ENV) CORNER=$* SPEF_FILE=$@.part EXTRACT_RULES=$(CLOCKS_RCX_RULES) \
			$(PNR) -log $(CLOCKS)/logs/extract_$*.log scripts/check_clocks.tcl > /dev/null 2>&1 \
			|| { tail -20 $(CLOCKS)/logs/extract_$*.log; exit 1; }; \
		grep '^clocks ' $(CLOCKS)/logs/extract_$*.log; \
		mv $@.part $@; \
	fi

# Run one session of the router's timer
# $(1) corner
define clocks_session
env $(CLOCKS_ENV) CORNER=$(1) LIB_FILES='$(CLOCKS_LIBS_$(1))' SPEF_FILE=$(call clocks_spef,$(1)) \
	/usr/bin/time -o $(CLOCKS)/$(1)/time.txt -f '%e s %M kB' \
	$(PNR) -log $(CLOCKS)/$(1)/session.log scripts/check_clocks.tcl 2>&1 | grep --line-buffered '^clocks '
endef

# Start the corners side by side, then print their rows as one table
# Parasitics older than the routed database are a layout caught between routing and extraction.
.PHONY: check-clocks
check-clocks: override THREADS = $(CLOCKS_THREADS)
check-clocks: $(foreach corner,$(CLOCKS_EXTRACTED),$(CLOCKS)/6_final_$(corner).spef)
	@for file in $(CLOCKS_LAYOUT)/6_final.odb $(CLOCKS_SDC) $(sort $(foreach corner,$(CLOCKS_CORNERS),$(CLOCKS_LIBS_$(corner)))); do \
		test -s $$file || { echo "clocks: $$file is missing"; exit 1; }; \
	done
	@$(foreach corner,$(CLOCKS_CORNERS),\
		test -s $(call clocks_spef,$(corner)) || { echo "clocks: $(call clocks_spef,$(corner)) is missing"; exit 1; }; \
		test ! $(CLOCKS_LAYOUT)/6_final.odb -nt $(call clocks_spef,$(corner)) \
			|| { echo "clocks: $(CLOCKS_LAYOUT)/6_final.odb is newer than $(call clocks_spef,$(corner))"; exit 1; };)
	@for corner in $(CLOCKS_CORNERS); do mkdir -p $(CLOCKS)/$$corner; rm -f $(CLOCKS)/$$corner/rows.txt $(CLOCKS)/$$corner/summary.txt $(CLOCKS)/$$corner/arrivals.txt; done
	@echo "clocks: $(words $(CLOCKS_CORNERS)) sessions of $(CLOCKS_THREADS) threads on $(CLOCKS_LAYOUT)/6_final.odb, logs in $(CLOCKS)"
	@pids=""; \
	$(foreach corner,$(CLOCKS_CORNERS),( $(call clocks_session,$(corner)) ) & pids="$$pids $$!";) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(CLOCKS_CORNERS); do \
		test -s $(CLOCKS)/$$corner/summary.txt || { echo "clocks: the $$corner session failed"; tail -5 $(CLOCKS)/$$corner/session.log; }; \
		test -s $(CLOCKS)/$$corner/rows.txt || { echo "clocks: the $$corner session gave no figures"; status=1; }; \
	done; \
	{ echo "corner clock slew_ps slew_limit_ps registers late_min_ps late_mean_ps late_max_ps clock_late_mean_ps worst_offset_ps worst_side offset_limit_ps verdict"; \
		cat $(foreach corner,$(CLOCKS_CORNERS),$(CLOCKS)/$(corner)/rows.txt) 2>/dev/null; } \
		| column -t | tee $(CLOCKS)/table.txt; \
	grep -q ' FAIL$$' $(CLOCKS)/table.txt && status=1; \
	for corner in $(CLOCKS_CORNERS); do echo "clocks: $$corner took $$(tail -1 $(CLOCKS)/$$corner/time.txt 2>/dev/null)"; done; \
	$(if $(CONFIG_SUFFIX),python3 scripts/compare_clock_arrivals.py $(CLOCKS_REFERENCE) $(CLOCKS) --limit $(CLOCKS_ARRIVAL_LIMIT) --skip-ports $(CLOCKS_ARRIVAL_SKIP) $(CLOCKS_ARRIVAL_OPTIONS) --pending signoff/pending --row dropin_clock_arrivals$(CONFIG_SUFFIX) || status=1;) \
	if [ $$status = 0 ]; then echo "clocks: passed"; else echo "clocks: FAILED"; fi; \
	exit $$status

# Compare the reference with itself, then with a copy whose first SS register is 6 ps late
.PHONY: check-clocks-selftest
check-clocks-selftest:
	@for corner in ss ff; do \
		test -s $(CLOCKS_REFERENCE)/$$corner/arrivals.txt || { echo "clocks selftest: $(CLOCKS_REFERENCE)/$$corner/arrivals.txt is missing"; exit 1; }; \
	done
	@echo "clocks selftest: $(CLOCKS_REFERENCE) against itself"
	@python3 scripts/compare_clock_arrivals.py $(CLOCKS_REFERENCE) $(CLOCKS_REFERENCE) --limit $(CLOCKS_ARRIVAL_LIMIT) \
		|| { echo "clocks selftest: FAILED, $(CLOCKS_REFERENCE) differs from itself"; exit 1; }
	@rm -rf $(CLOCKS_SELFTEST)
	@for corner in ss ff; do mkdir -p $(CLOCKS_SELFTEST)/$$corner; cp $(CLOCKS_REFERENCE)/$$corner/arrivals.txt $(CLOCKS_SELFTEST)/$$corner; done
	@register=$$(awk '$$1 == "register" { print $$3; exit }' $(CLOCKS_REFERENCE)/ss/arrivals.txt); \
	test -n "$$register" || { echo "clocks selftest: $(CLOCKS_REFERENCE)/ss/arrivals.txt has no register"; exit 1; }; \
	REGISTER="$$register" awk '$$1 == "register" && $$3 == ENVIRON["REGISTER"] { $$5 = sprintf("%.3f", $$5 + 6) } { print }' \
		$(CLOCKS_REFERENCE)/ss/arrivals.txt > $(CLOCKS_SELFTEST)/ss/arrivals.txt; \
	echo "clocks selftest: $(CLOCKS_SELFTEST) with $$register moved by 6 ps at ss"; \
	status=0; \
	python3 scripts/compare_clock_arrivals.py $(CLOCKS_REFERENCE) $(CLOCKS_SELFTEST) --limit $(CLOCKS_ARRIVAL_LIMIT) \
		> $(CLOCKS_SELFTEST)/compare.txt 2>&1 || status=$$?; \
	cat $(CLOCKS_SELFTEST)/compare.txt; \
	if [ $$status = 1 ] && grep 'FAIL register' $(CLOCKS_SELFTEST)/compare.txt | grep -qF " $$register "; then \
		echo "clocks selftest: passed, the comparison failed on $$register"; \
	else \
		echo "clocks selftest: FAILED, the comparison exited $$status without naming $$register"; exit 1; \
	fi
	@echo "clocks selftest: a missing reference with the row listed as open"
	@rm -rf $(CLOCKS_SELFTEST)/missing $(CLOCKS_SELFTEST)/pending; mkdir -p $(CLOCKS_SELFTEST)/missing; \
	echo "selftest_arrivals  the row that the comparison is listed under" > $(CLOCKS_SELFTEST)/pending; \
	status=0; \
	python3 scripts/compare_clock_arrivals.py $(CLOCKS_SELFTEST)/missing $(CLOCKS_REFERENCE) --limit $(CLOCKS_ARRIVAL_LIMIT) \
		--pending $(CLOCKS_SELFTEST)/pending --row selftest_arrivals > $(CLOCKS_SELFTEST)/missing.txt 2>&1 || status=$$?; \
	cat $(CLOCKS_SELFTEST)/missing.txt; \
	if [ $$status = 1 ] && grep -q 'comparison itself failed' $(CLOCKS_SELFTEST)/missing.txt; then \
		echo "clocks selftest: passed, a missing reference fails though its row is open"; \
	else \
		echo "clocks selftest: FAILED, a missing reference exited $$status"; exit 1; \
	fi
