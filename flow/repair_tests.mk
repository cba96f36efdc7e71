# Fault tests of the reset and crossing repairs

REPAIR_FAULTS := $(BUILD)/repair_faults
REPAIR_FAULT_TESTS := reset_config reset_ready status_running

# The clocks that a test needs, the line that reports it, and the failure that release 1.3 must show
REPAIR_FAULT_ARGS_status_running := +period_ns=2.0 +fabric_period_ns=0.64
REPAIR_FAULT_SUMMARY_reset_config := pipe resets let the engine run before its masks were back
REPAIR_FAULT_SUMMARY_reset_ready := in_hdr_ready was high at the first edge in reset
REPAIR_FAULT_SUMMARY_status_running := trials judged with in_hdr_ready low throughout
REPAIR_FAULT_REASON_reset_config := BENCH FAIL the engine ran with job masks missing
REPAIR_FAULT_REASON_reset_ready := BENCH FAIL in_hdr_ready high at the first pipe_clk edge
REPAIR_FAULT_REASON_status_running := BENCH FAIL STATUS.RUNNING read 1 while in_hdr_ready never rose

# Source lists: the repaired testbench on the repaired RTL and on release 1.3's function, each
# also with eight fold lanes, and the READ capture sweep on each
define repair_bench_list
	@mkdir -p $(dir $(2))
	@{ $(if $(3),echo '+define+INA_FOLD_LANES=$(3)';) echo '+incdir+$(1)/rtl'; \
		printf '%s\n' $(REPAIR_COPY)/model/ina_ref.sv $(addprefix $(REPAIR_COPY)/tb/,ina_scoreboard.sv ina_stimulus.sv ina_engine_tb.sv) \
			$(addprefix $(1)/rtl/,$(notdir $(ENGINE_RTL))) model/fakeregfile_128x64.v; } > $(2)
endef

define repair_capture_list
	@mkdir -p $(dir $(2))
	@{ echo '+incdir+$(1)/rtl'; printf '%s\n' $(addprefix $(1)/rtl/,$(notdir $(ENGINE_RTL))) model/fakeregfile_128x64.v \
		tests/read_capture_tb.sv; } > $(2)
endef

$(REPAIR_FAULTS)/lists.done: $(REPAIR_SOURCES) tests/read_capture_tb.sv
	$(call repair_bench_list,$(REPAIR_COPY),$(REPAIR_FAULTS)/repaired/bench.f)
	$(call repair_bench_list,$(REPAIR_COPY),$(REPAIR_FAULTS)/repaired/bench_8.f,8)
	$(call repair_capture_list,$(REPAIR_COPY),$(REPAIR_FAULTS)/repaired/capture.f)
	$(call repair_bench_list,$(ECO1),$(REPAIR_FAULTS)/release_1.3/bench.f)
	$(call repair_bench_list,$(ECO1),$(REPAIR_FAULTS)/release_1.3/bench_8.f,8)
	$(call repair_capture_list,$(ECO1),$(REPAIR_FAULTS)/release_1.3/capture.f)
	@touch $@

# Run one test on one function and judge it against the verdict that function must give
# $(1) name, $(2) function folder, $(3) function, $(4) required verdict, $(5) line of a pass,
# $(6) line of the required failure, $(7) summary line, $(8) command
define repair_fault_run
	@log=$(REPAIR_FAULTS)/$(2)/$(subst $(space),_,$(1)).log; start=$$(date +%s%N); \
	if $(8) > $$log 2>&1; then status=0; else status=1; fi; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	verdict=ERROR; \
	if [ $$status = 0 ] && grep -q '$(5)' $$log; then verdict=PASS; fi; \
	if [ $$status != 0 ] && grep -q '$(6)' $$log; then verdict=FAIL; fi; \
	summary=$$(grep -m1 '$(7)' $$log | sed 's/^\[[0-9]* ns\] [a-z_]*: //; s/^read capture: //'); \
	if [ $$verdict = $(4) ]; then \
		echo "repair-faults: $(1) on $(3): $$verdict as required, $$seconds s ($$summary)"; \
	else \
		echo "repair-faults: $(1) on $(3): $$verdict where $(4) is required, $$seconds s, log $$log"; \
		echo "$(1) on $(3)" >> $(REPAIR_FAULTS)/wrong.txt; \
	fi

endef

space := $(subst ,, )

# One test of the engine's testbench on both functions: $(1) test, $(2) list (bench or bench_8), $(3) name
define repair_fault_bench
$(call repair_fault_run,$(3),repaired,the repaired RTL,PASS,^BENCH PASS,$(REPAIR_FAULT_REASON_$(1)),$(REPAIR_FAULT_SUMMARY_$(1)),$(call REPAIR_BENCH_SIM,$(REPAIR_FAULTS)/repaired/$(2).f) +test=$(1) $(REPAIR_FAULT_ARGS_$(1)))
$(call repair_fault_run,$(3),release_1.3,release 1.3's function,FAIL,^BENCH PASS,$(REPAIR_FAULT_REASON_$(1)),$(REPAIR_FAULT_SUMMARY_$(1)),$(call REPAIR_BENCH_SIM,$(REPAIR_FAULTS)/release_1.3/$(2).f) +test=$(1) $(REPAIR_FAULT_ARGS_$(1)))
endef

.PHONY: repair-faults
repair-faults: $(REPAIR_FAULTS)/lists.done
	@rm -f $(REPAIR_FAULTS)/wrong.txt
	$(foreach test,$(REPAIR_FAULT_TESTS),$(call repair_fault_bench,$(test),bench,$(test)))
	$(call repair_fault_bench,reset_config,bench_8,reset_config with 8 fold lanes)
	$(call repair_fault_run,read_capture,repaired,the repaired RTL,PASS,^read capture: PASS,read capture: FAIL$$,changes inside a window,$(call REPAIR_CAPTURE_SIM,$(REPAIR_FAULTS)/repaired/capture.f))
	$(call repair_fault_run,read_capture,release_1.3,release 1.3's function,FAIL,^read capture: PASS,read capture: FAIL$$,changes inside a window,$(call REPAIR_CAPTURE_SIM,$(REPAIR_FAULTS)/release_1.3/capture.f))
	$(call repair_fault_run,clear_capture,repaired,the repaired RTL,PASS,^read capture: PASS,read capture: FAIL$$,changes inside a window,$(call REPAIR_CAPTURE_SIM,$(REPAIR_FAULTS)/repaired/capture.f) +clear_counters)
	$(call repair_fault_run,clear_capture,release_1.3,release 1.3's function,FAIL,^read capture: PASS,read capture: FAIL$$,changes inside a window,$(call REPAIR_CAPTURE_SIM,$(REPAIR_FAULTS)/release_1.3/capture.f) +clear_counters)
	@if [ -s $(REPAIR_FAULTS)/wrong.txt ]; then \
		echo "repair-faults: FAIL, $$(wc -l < $(REPAIR_FAULTS)/wrong.txt) runs did not give their required verdict"; exit 1; fi
	@echo "repair-faults: PASS, every test passes on the repaired RTL and fails on release 1.3's function"

# The same tests on the routed netlists of the repaired top and of release 1.3's top
# The target reads the layouts as they stand and builds none, so that it can run beside the
# flows. Release 1.3's netlist returns the toggle itself, which the capture check names apart.
REPAIR_FAULTS_NETLIST_1_3 ?= build/spare
REPAIR_NETLIST_TESTS := reset_config reset_ready status_running

define repair_netlist_lists
	@mkdir -p $(REPAIR_FAULTS)/netlist_$(1)
	@{ echo '+incdir+$(REPAIR_COPY)/rtl'; printf '%s\n' $(REPAIR_FAULTS)/cells.v model/fakeregfile_128x64.v $(2)/ina_lane/6_final.v \
		$(2)/ina_engine/6_final.v $(REPAIR_COPY)/model/ina_ref.sv $(addprefix $(REPAIR_COPY)/tb/,ina_scoreboard.sv ina_stimulus.sv ina_engine_tb.sv); } \
		> $(REPAIR_FAULTS)/netlist_$(1)/bench.f
	@{ echo '+define+INA_NETLIST'; $(if $(3),echo '+define+$(3)';) printf '%s\n' $(REPAIR_FAULTS)/cells.v model/fakeregfile_128x64.v \
		$(2)/ina_lane/6_final.v $(2)/ina_engine/6_final.v tests/read_capture_tb.sv; } > $(REPAIR_FAULTS)/netlist_$(1)/capture.f
endef

.PHONY: repair-faults-netlist
repair-faults-netlist:
	@for file in $(ENGINE)/6_final.v $(LANE)/6_final.v $(REPAIR_FAULTS_NETLIST_1_3)/ina_engine/6_final.v \
		$(REPAIR_FAULTS_NETLIST_1_3)/ina_lane/6_final.v $(REPAIR_COPY)/tb/ina_engine_tb.sv; do \
		test -s $$file || { echo "repair-faults-netlist: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(REPAIR_FAULTS)
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import check_scan; check_scan.write_cell_models(sys.argv[1], sys.argv[2])' \
		$(PLATFORM_DIR)/verilog/stdcell $(REPAIR_FAULTS)/cells.v
	$(call repair_netlist_lists,repaired,$(BUILD))
	$(call repair_netlist_lists,release_1.3,$(REPAIR_FAULTS_NETLIST_1_3),INA_RETURNS_CLEAR_TOGGLE)
	@rm -f $(REPAIR_FAULTS)/wrong.txt
	$(foreach test,$(REPAIR_NETLIST_TESTS),$(call repair_fault_run,$(test),netlist_repaired,the repaired routed netlist,PASS,^BENCH PASS,$(REPAIR_FAULT_REASON_$(test)),$(REPAIR_FAULT_SUMMARY_$(test)),$(call REPAIR_NETLIST_SIM,$(REPAIR_FAULTS)/netlist_repaired/bench.f,ina_engine_tb) +test=$(test) $(REPAIR_FAULT_ARGS_$(test)))$(call repair_fault_run,$(test),netlist_release_1.3,release 1.3's routed netlist,FAIL,^BENCH PASS,$(REPAIR_FAULT_REASON_$(test)),$(REPAIR_FAULT_SUMMARY_$(test)),$(call REPAIR_NETLIST_SIM,$(REPAIR_FAULTS)/netlist_release_1.3/bench.f,ina_engine_tb) +test=$(test) $(REPAIR_FAULT_ARGS_$(test))))
	$(foreach variant,read_capture clear_capture,$(call repair_fault_run,$(variant),netlist_repaired,the repaired routed netlist,PASS,^read capture: PASS,read capture: FAIL$$,changes inside a window,$(call REPAIR_NETLIST_SIM,$(REPAIR_FAULTS)/netlist_repaired/capture.f,ina_read_capture_tb) $(if $(filter clear_capture,$(variant)),+clear_counters))$(call repair_fault_run,$(variant),netlist_release_1.3,release 1.3's routed netlist,FAIL,^read capture: PASS,read capture: FAIL$$,changes inside a window,$(call REPAIR_NETLIST_SIM,$(REPAIR_FAULTS)/netlist_release_1.3/capture.f,ina_read_capture_tb) $(if $(filter clear_capture,$(variant)),+clear_counters)))
	@if [ -s $(REPAIR_FAULTS)/wrong.txt ]; then \
		echo "repair-faults-netlist: FAIL, $$(wc -l < $(REPAIR_FAULTS)/wrong.txt) runs did not give their required verdict"; exit 1; fi
	@echo "repair-faults-netlist: PASS, every test passes on the repaired routed netlist and fails on release 1.3's"
