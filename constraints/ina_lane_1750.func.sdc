# Lane partition, functional mode, 1.75 GHz grade
# As constraints/ina_lane.func.sdc but for the period and what the specification derives from it
# (the plan, section Speed grade 1.75 GHz).

source /opt/signoff/sdc.tcl

# Define the pipe clock
create_clock -name pipe_clk -period 571.4 [get_ports pipe_clk]
set_clock_uncertainty -setup 20 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]

# Hold the shift enable low, so that every flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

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

# Budget the slice ports
# The top gives a slice input 230 ps after the clock and takes a slice output 225 ps
# before the next one. Its port buffer and the 10 um strip to the partition edge
# take another 60 ps on each side: 230 + 60 = 290 ps in, 225 + 60 = 285 ps out.
set outside [at_mean_arrival pipe_clk]
set_input_delay {*}$outside -max 290 [get_ports in_slice*]
set_input_delay {*}$outside -min 0 [get_ports in_slice*]
set_output_delay {*}$outside -max 285 [get_ports out_slice*]
set_output_delay {*}$outside -min 0 [get_ports out_slice*]

# Budget the control inputs
# Each control bit leaves a spine register. Its clock-to-output and about 250 ps of
# transport and repeaters to the farthest lane add up to 380 ps, which leaves
# 571.4 - 380 = 191.4 ps inside the partition. The earliest a control bit arrives is set by
# the nearest copies: timed flat on release 1.0's routed layouts at FF, it reaches u_lane5 61.1 ps
# and u_lane4 64.0 ps after their registers' mean clock arrival, and the farther copies 69 to
# 115 ps after it (make grade-ctl-arrival, run record grade-gap-1). So the partition needs no
# hold delay of its own before 60 ps; the top pads its nets to the nearest copies where they
# come earlier, and flat timing confirms every copy.
set_input_delay {*}$outside -max 380 [get_ports ctl_*]
set_input_delay {*}$outside -min 60 [get_ports ctl_*]

# Budget the scan ports
# The chains carry no data in this mode, but each link between two partitions is
# still one register-to-register hop through the top, so the period is split
# evenly between its two ends.
set_input_delay {*}$outside -max 285.7 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 285.7 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
