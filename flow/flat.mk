# Flat timing of the routed engine

FLAT ?= $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_SESSIONS := ss_func ss_shift ff_func ff_shift
FLAT_LIBS_ss = $(SS_LIB_FILES)
FLAT_LIBS_ff = $(FF_LIB_FILES)

# What the check expects of the structure
# Six pairs of neighbouring partitions pass eight chains each, and the spine holds nine clock gates.
FLAT_SCAN_HOPS ?= 48
FLAT_CLOCK_GATES ?= 9

# Routed levels, read as they stand when the check runs
FLAT_TOP ?= $(ENGINE)
FLAT_PARTITION ?= $(LANE)
FLAT_INPUTS = $(foreach level,$(FLAT_TOP) $(FLAT_PARTITION),\
	$(level)/6_final.v $(level)/6_final_ss.spef $(level)/6_final_ff.spef)

FLAT_ENV = \
	DESIGN=ina_engine \
	PARTITION=ina_lane \
	TOP_NETLIST=$(FLAT_TOP)/6_final.v \
	PARTITION_NETLIST=$(FLAT_PARTITION)/6_final.v

# Run one session of the router's timer
# $(1) corner, $(2) mode
define flat_session
mkdir -p $(FLAT)/$(1)_$(2) && \
env $(FLAT_ENV) CORNER=$(1) MODE=$(2) LIB_FILES='$(FLAT_LIBS_$(1))' \
	TOP_SPEF=$(FLAT_TOP)/6_final_$(1).spef PARTITION_SPEF=$(FLAT_PARTITION)/6_final_$(1).spef \
	SDC_FILE=constraints/ina_engine$(GRADE_SUFFIX).$(2).sdc FLAT_DIR=$(FLAT)/$(1)_$(2) \
	/usr/bin/time -o $(FLAT)/$(1)_$(2)/time.txt -f '%e s %M kB' \
	$(PNR) -log $(FLAT)/$(1)_$(2)/session.log flow/common/flat_timing.tcl 2>&1 | grep --line-buffered '^flat '
endef

# Start the four sessions side by side, then judge them together
# A netlist newer than its parasitics is a layout caught between routing and extraction.
.PHONY: flat-timing
flat-timing: override THREADS = $(FLAT_THREADS)
flat-timing:
	@for file in $(FLAT_INPUTS); do \
		test -s $$file || { echo "flat: $$file is missing"; exit 1; }; \
	done
	@for level in $(FLAT_TOP) $(FLAT_PARTITION); do \
		for corner in ss ff; do \
			test ! $$level/6_final.v -nt $$level/6_final_$$corner.spef \
				|| { echo "flat: $$level/6_final.v is newer than its $$corner parasitics"; exit 1; }; \
		done; \
	done
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/summary.txt $(FLAT)/$(session)/time.txt)
	@echo "flat: $(words $(FLAT_SESSIONS)) sessions of $(FLAT_THREADS) threads, logs in $(FLAT)"
	@pids=""; \
	$(foreach session,$(FLAT_SESSIONS),( $(call flat_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session)))) ) & pids="$$pids $$!";) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(FLAT_SESSIONS); do \
		test -s $(FLAT)/$$session/summary.txt || { echo "flat: $$session failed"; tail -20 $(FLAT)/$$session/session.log; status=1; }; \
	done; \
	exit $$status
	@env $(ENGINE_CLOCK_ENV) python3 scripts/check_flat.py $(FLAT) --sessions $(FLAT_SESSIONS) \
		--scan-hops $(FLAT_SCAN_HOPS) --clock-gates $(FLAT_CLOCK_GATES) --pending signoff/pending
