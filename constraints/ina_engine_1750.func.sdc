# ina_engine functional mode, 1.75 GHz grade
# As constraints/ina_engine.func.sdc but for the period and the bounds written as one pipe period
# (the plan, section Speed grade 1.75 GHz).

# Clocks
create_clock -name pipe_clk -period 571.4 [get_ports pipe_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view and sit inside the partitions, which the top times by their own
# Liberty. Derate them by 10% wherever their view is loaded, as in flat timing across the hierarchy.
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Test controls
# Scan shift and test mode are off in functional mode, so every clock gate follows its enable
# and every reset synchronizer follows its reset port.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pipe_outside [at_mean_arrival pipe_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Slice interface
set_input_delay {*}$pipe_outside -max 230 [get_ports {in_slice[*]}]
set_input_delay {*}$pipe_outside -min 0 [get_ports {in_slice[*]}]
set_output_delay {*}$pipe_outside -max 225 [get_ports {out_slice[*]}]
set_output_delay {*}$pipe_outside -min 0 [get_ports {out_slice[*]}]

# Header and disposition
set_input_delay {*}$pipe_outside -max 260 [get_ports {in_hdr[*] in_hdr_valid}]
set_input_delay {*}$pipe_outside -min 0 [get_ports {in_hdr[*] in_hdr_valid}]
set_output_delay {*}$pipe_outside -max 225 [get_ports in_hdr_ready]
set_output_delay {*}$pipe_outside -min 0 [get_ports in_hdr_ready]
set_output_delay {*}$pipe_outside -max 300 [get_ports {out_disp_valid out_disp[*]}]
set_output_delay {*}$pipe_outside -min 0 [get_ports {out_disp_valid out_disp[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Resets
# Each reset asserts asynchronously and is released through its own synchronizer, so bound the
# assertion path to one period of its clock and leave hold to the synchronizer.
set_max_delay 571.4 -from [get_ports pipe_rst_n]
set_false_path -hold -from [get_ports pipe_rst_n]
# Same for the register reset, bounded to one fabric_clk period.
set_max_delay 2000 -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock domain crossings
# Payload from the register side is held while the request crosses two pipe_clk synchronizer
# stages, so it must settle within one pipe_clk period.
set_max_delay 571.4 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks pipe_clk]
# The returned counters, status and slot data cross to the register side, held the same way.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks fabric_clk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks pipe_clk]
# Same for the other direction of the crossings.
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks fabric_clk]

# Scan ports
set pipe_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set pipe_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$pipe_outside -max 230 $pipe_scan_in
set_input_delay {*}$pipe_outside -min 0 $pipe_scan_in
set_output_delay {*}$pipe_outside -max 225 $pipe_scan_out
set_output_delay {*}$pipe_outside -min 0 $pipe_scan_out
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[20]}]
# With scan_en low the chains carry no data, and the shift mode times them at the scan clock.
set_false_path -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
# The spine's own chains keep hold, because only this mode's repair pads the short paths from
# their scan inputs to the first flop, which the shift mode needs.
set_false_path -setup -from [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
# The last register of each chain toggles with functional data that the tester ignores here.
set_false_path -to [get_ports {scan_out[*]}]
# Each partition drives scan_out through an AND with scan_en, held low here, so the chain
# links between partitions carry a constant that the partitions' timing views cannot show.
# Cut their setup and keep their hold.
set_false_path -setup -to [get_pins {u_lane*/scan_in[*]}]
