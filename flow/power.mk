# Idle and full-load power of the routed engine

POWER ?= $(BUILD)/power_idle
POWER_TOP_NETLIST ?= $(ENGINE)/6_final.v
POWER_LANE_NETLIST ?= $(LANE)/6_final.v

# Both extractions use the kit's one set of RC rules, so the SS file serves the typical corner too.
POWER_TOP_SPEF ?= $(ENGINE)/6_final_ss.spef
POWER_LANE_SPEF ?= $(LANE)/6_final_ss.spef

POWER_WARM_CYCLES ?= 1000
POWER_WINDOW_START_PS ?= 1500000
POWER_WINDOW_CYCLES ?= 5000
POWER_IDLE_LIMIT ?= 0.15
POWER_SIM_TIMEOUT ?= 3600

POWER_ENV = \
	DESIGN=ina_engine \
	TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS)' \
	MACRO_LEFS='$(SRAM_LEF)' \
	LIB_FILES='$(TT_LIB_FILES)' \
	SDC_FILE='$(ENGINE_SDC)' \
	SRAM_CELL=fakeregfile_128x64 \
	PLATFORM_DIR='$(PLATFORM_DIR)'

# Simulate full load, idle and enabled with no pass, then read each into the router
.PHONY: check-power-idle
check-power-idle:
	@mkdir -p $(POWER)
	@test -n '$(POWER_SIM)' || { echo "check-power-idle: no simulator command, tools/power.mk is not included"; exit 1; }
	@env $(POWER_ENV) python3 scripts/power_idle.py run \
		--top-netlist $(POWER_TOP_NETLIST) --lane-netlist $(POWER_LANE_NETLIST) \
		--top-spef $(POWER_TOP_SPEF) --lane-spef $(POWER_LANE_SPEF) --work $(POWER) \
		--warm-cycles $(POWER_WARM_CYCLES) --window-start $(POWER_WINDOW_START_PS) \
		--window-cycles $(POWER_WINDOW_CYCLES) --limit $(POWER_IDLE_LIMIT) --seed $(SIM_SEED) --sim-timeout $(POWER_SIM_TIMEOUT) \
		--simulator '$(POWER_SIM)' --router '$(PNR)' 2>&1 | tee $(POWER)/check.log
