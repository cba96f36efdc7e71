# Simulator of the power check: Poppy, writing the activity of one window as SAIF

# The check fills in {sources}, {activity} and {start_ps} and adds the testbench's plusargs.
# Each scenario runs on one thread, so the three side by side stay within four.
POWER_SIM = $(POPPY) sim -f {sources} --top ina_power_tb --timescale 1ns/1ps -nospecify --threads 1 \
	--seed $(SIM_SEED) --activity {activity} --activity-from {start_ps} --activity-scope ina_power_tb.dut
