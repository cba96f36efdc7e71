# Lane partition, scan shift, 1.75 GHz grade
# As constraints/ina_lane.shift.sdc but for the control inputs' minimum delay, which follows the
# functional mode's (the plan, section Speed grade 1.75 GHz).

source /opt/signoff/sdc.tcl

# Define the shift clock
create_clock -name pipe_clk -period 10000 [get_ports pipe_clk]
set_clock_uncertainty -setup 20 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]

# Hold the shift enable high, so that every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget the scan ports
# The tester drives and strobes the chains 4 ns from the clock edge.
set outside [at_mean_arrival pipe_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Budget the functional ports
# These keep their functional budgets, which the slow shift clock meets with room.
set_input_delay {*}$outside -max 290 [get_ports in_slice*]
set_input_delay {*}$outside -min 0 [get_ports in_slice*]
set_output_delay {*}$outside -max 285 [get_ports out_slice*]
set_output_delay {*}$outside -min 0 [get_ports out_slice*]
set_input_delay {*}$outside -max 380 [get_ports ctl_*]
set_input_delay {*}$outside -min 60 [get_ports ctl_*]
