# Timing of routed layouts at the 1.75 GHz grade's constraints, every failing endpoint sorted
# into a path class (the plan, section Speed grade 1.75 GHz). By default it times release 1.0's
# routed layouts, the grade's first run; GAP_LANE and GAP_TOP point it at other layouts.

GAP_LANE ?= build/ina_lane
GAP_TOP ?= build/ina_engine
GAP ?= build/1750/gap
GAP_LANE_SDC ?= constraints/ina_lane_1750.func.sdc
GAP_TOP_SDC ?= constraints/ina_engine_1750.func.sdc
GAP_SLACK ?= 0
GAP_SESSIONS := lane_ss_max lane_ff_min top_ss_max top_ff_min flat_ss_max flat_ff_min
GAP_LIBS_ss = $(SS_LIB_FILES)
GAP_LIBS_ff = $(FF_LIB_FILES)
GAP_VIEW_ss = $(GAP_LANE)/views/ina_lane_ss.lib
GAP_VIEW_ff = $(GAP_LANE)/views/ina_lane_ff.lib

# $(1) level, $(2) corner, $(3) max or min
define gap_session
mkdir -p $(GAP)/$(1)_$(2)_$(3) && \
env LEVEL=$(1) CORNER=$(2) DELAY=$(3) GAP_DIR=$(GAP)/$(1)_$(2)_$(3) \
	LIB_FILES='$(GAP_LIBS_$(2)) $(if $(filter top,$(1)),$(GAP_VIEW_$(2)))' \
	NETLISTS='$(if $(filter top,$(1)),,$(GAP_LANE)/6_final.v) $(if $(filter lane,$(1)),,$(GAP_TOP)/6_final.v)' \
	TOP_SPEF=$(if $(filter lane,$(1)),$(GAP_LANE),$(GAP_TOP))/6_final_$(2).spef \
	PARTITION_SPEF=$(GAP_LANE)/6_final_$(2).spef \
	SDC_FILE=$(if $(filter lane,$(1)),$(GAP_LANE_SDC),$(GAP_TOP_SDC)) \
	$(PNR) -log $(GAP)/$(1)_$(2)_$(3)/session.log scripts/grade_gap.tcl 2>&1 | grep --line-buffered '^gap '
endef

.PHONY: grade-gap
grade-gap: override THREADS = 2
grade-gap:
	@for file in $(GAP_LANE)/6_final.v $(GAP_TOP)/6_final.v $(foreach c,ss ff,$(GAP_LANE)/6_final_$(c).spef $(GAP_TOP)/6_final_$(c).spef $(GAP_VIEW_$(c))); do \
		test -s $$file || { echo "gap: $$file is missing"; exit 1; }; \
	done
	@pids=""; \
	$(foreach s,$(GAP_SESSIONS),( $(call gap_session,$(word 1,$(subst _, ,$(s))),$(word 2,$(subst _, ,$(s))),$(word 3,$(subst _, ,$(s)))) ) & pids="$$pids $$!";) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for s in $(GAP_SESSIONS); do \
		test -s $(GAP)/$$s/classes.txt || { echo "gap: $$s failed"; tail -5 $(GAP)/$$s/session.log; status=1; continue; }; \
		echo "== $$s"; cat $(GAP)/$$s/classes.txt; \
	done; \
	exit $$status

# Arrival of the control bits at each partition against its registers' mean clock arrival,
# latest at SS and earliest at FF, flat on routed layouts
.PHONY: grade-ctl-arrival
grade-ctl-arrival: override THREADS = 4
grade-ctl-arrival:
	@mkdir -p $(GAP)
	@pids=""; \
	$(foreach c,ss ff,( env CORNER=$(c) LIB_FILES='$(GAP_LIBS_$(c))' TOP_NETLIST=$(GAP_TOP)/6_final.v \
		PARTITION_NETLIST=$(GAP_LANE)/6_final.v TOP_SPEF=$(GAP_TOP)/6_final_$(c).spef \
		PARTITION_SPEF=$(GAP_LANE)/6_final_$(c).spef SDC_FILE=$(GAP_TOP_SDC) OUT_FILE=$(GAP)/ctl_arrival_$(c).txt \
		$(PNR) -log $(GAP)/ctl_arrival_$(c).log scripts/ctl_arrival.tcl 2>&1 | grep '^ctl arrival' ) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for c in ss ff; do test -s $(GAP)/ctl_arrival_$$c.txt || { echo "ctl arrival: $$c failed"; tail -5 $(GAP)/ctl_arrival_$$c.log; status=1; continue; }; \
		echo "== $$c"; cat $(GAP)/ctl_arrival_$$c.txt; done; exit $$status

# The same for the slice inputs, and the top's share of each slice output
.PHONY: grade-slice-arrival
grade-slice-arrival: override THREADS = 3
grade-slice-arrival:
	@mkdir -p $(GAP)
	@( env CORNER=ss LIB_FILES='$(GAP_LIBS_ss)' TOP_NETLIST=$(GAP_TOP)/6_final.v INPUT_PINS='in_slice*' \
		PARTITION_NETLIST=$(GAP_LANE)/6_final.v TOP_SPEF=$(GAP_TOP)/6_final_ss.spef \
		PARTITION_SPEF=$(GAP_LANE)/6_final_ss.spef SDC_FILE=$(GAP_TOP_SDC) OUT_FILE=$(GAP)/in_slice_arrival_ss.txt \
		$(PNR) -log $(GAP)/in_slice_arrival_ss.log scripts/ctl_arrival.tcl 2>&1 | grep '^ctl arrival' ) & \
	( env CORNER=ff LIB_FILES='$(GAP_LIBS_ff)' TOP_NETLIST=$(GAP_TOP)/6_final.v INPUT_PINS='in_slice*' \
		PARTITION_NETLIST=$(GAP_LANE)/6_final.v TOP_SPEF=$(GAP_TOP)/6_final_ff.spef \
		PARTITION_SPEF=$(GAP_LANE)/6_final_ff.spef SDC_FILE=$(GAP_TOP_SDC) OUT_FILE=$(GAP)/in_slice_arrival_ff.txt \
		$(PNR) -log $(GAP)/in_slice_arrival_ff.log scripts/ctl_arrival.tcl 2>&1 | grep '^ctl arrival' ) & \
	( env CORNER=ss LIB_FILES='$(GAP_LIBS_ss)' TOP_NETLIST=$(GAP_TOP)/6_final.v OUTPUT_PINS='out_slice*' \
		PARTITION_NETLIST=$(GAP_LANE)/6_final.v TOP_SPEF=$(GAP_TOP)/6_final_ss.spef \
		PARTITION_SPEF=$(GAP_LANE)/6_final_ss.spef SDC_FILE=$(GAP_TOP_SDC) OUT_FILE=$(GAP)/out_slice_share_ss.txt \
		$(PNR) -log $(GAP)/out_slice_share_ss.log scripts/ctl_arrival.tcl 2>&1 | grep '^ctl arrival' ) & \
	wait; status=0; \
	for f in in_slice_arrival_ss in_slice_arrival_ff out_slice_share_ss; do test -s $(GAP)/$$f.txt || { echo "slice arrival: $$f failed"; tail -5 $(GAP)/$$f.log; status=1; continue; }; \
		echo "== $$f"; cat $(GAP)/$$f.txt; done; exit $$status

# Clock arrivals at the registers of a routed partition at SS and FF, with an optional probe of a
# post-route trim of its tree (PROBE_TRIM_SPREAD, in ps over the mean), whose edits are not kept
PROBE_LANE ?= $(LANE)
PROBE_TRIM_SPREAD ?=
PROBE_TRIM_ROUNDS ?= 4
PROBE_DIR ?= $(BUILD)/clock_probe

.PHONY: grade-clock-probe
grade-clock-probe: override THREADS = 2
grade-clock-probe:
	@for corner in ss ff; do \
		for file in $(PROBE_LANE)/6_final.odb $(PROBE_LANE)/6_final_$$corner.spef; do \
			test -s $$file || { echo "probe: $$file is missing"; exit 1; }; \
		done; \
	done
	@mkdir -p $(PROBE_DIR)
	@status=0; \
	for corner in ss ff; do \
		libs='$(SS_LIB_FILES)'; test $$corner = ff && libs='$(FF_LIB_FILES)'; \
		env $(LANE_PNR_ENV) LIB_FILES="$$libs" CORNER=$$corner PROBE_DB=$(PROBE_LANE)/6_final.odb \
			PROBE_SPEF=$(PROBE_LANE)/6_final_$$corner.spef $(LANE_CTS_ENV) \
			$(if $(PROBE_TRIM_SPREAD),TRIM_SPREAD=$(PROBE_TRIM_SPREAD) TRIM_ROUNDS=$(PROBE_TRIM_ROUNDS)) \
			$(PNR) -log $(PROBE_DIR)/$$corner.log scripts/lane_clock_probe.tcl > /dev/null 2>&1 \
			|| { echo "probe: the $$corner session failed"; tail -5 $(PROBE_DIR)/$$corner.log; status=1; continue; }; \
		grep '^probe ' $(PROBE_DIR)/$$corner.log; \
	done; \
	exit $$status
