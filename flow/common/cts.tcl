# Clock tree and timing repair

set checkpoint $::env(RESULTS_DIR)/5_1_stitch.odb
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/repair.tcl

set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# Keep the clock tree out of setup repair where the clock arrivals are fixed
set setup_repair_options {}
if {[info exists ::env(FIXED_CLOCK)]} {
    set setup_repair_options -skip_last_gasp
}

# Estimate clock wires on the layer that carries them
# The platform's clock wire value is that of the lowest layers, more than twice
# the resistance of the upper layers on which the tree is routed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Build the tree
# The SRAM clock pins stay on the tree, which balances them with the flops.
# Their arrival is reported below, since a macro clocked apart from the flops
# would cost hold buffers on every SRAM input.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set cluster_options {}
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
    set cluster_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) {*}$cluster_options
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Time the ports from the mean arrival of the built tree
# The constraints are read again once the wires are estimated, because the
# register that stands for the mean arrival is chosen as they are read.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Buffer the named input ports
# Inputs whose hold the partition no longer pads would otherwise meet logic at the pin. They are
# buffered once the tree is built, so that the tree sees the placement that timing was judged on.
if {[info exists ::env(BUFFERED_INPUTS)]} {
    foreach port [get_ports $::env(BUFFERED_INPUTS)] {
        insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::env(INPUT_BUFFER) \
            -buffer_name input_[regsub -all {[][]} [get_name $port] _] -net_name input_[regsub -all {[][]} [get_name $port] _]
    }
}

# Repair slew and load, with the shift enable freed as in placement
set held [get_ports -quiet scan_en]
if {[llength $held]} {
    unset_case_analysis $held
}
repair_design
if {[llength $held]} {
    set_case_analysis 0 $held
}

# Repair setup, then hold at both corners
# The hold margin covers the change from estimated to extracted wires and the
# loss that flat timing at the top adds to the partition's paths.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_repair_options

# Free the delay cells for hold repair alone
# The platform's *xp* bar also takes the HB delay cells, which give about twice
# a buffer's delay for their area. Every other step keeps the bar.
set cells_before [llength [$block getInsts]]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
remove_unloaded_buffers
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement

# Report the tree and the repaired timing
estimate_parasitics -placement
set inputs [lmap port [get_ports {in_slice* ctl_* scan_in*}] { get_full_name $port }]
set outputs [lmap port [get_ports {out_slice* scan_out*}] { get_full_name $port }]
set port_pins [port_registers $inputs $outputs]
report_clock_skew > $reports/5_2_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} \
    > $reports/5_2_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full > $reports/5_2_cts_hold.rpt

set area [area_figures]
set summary [open $reports/5_2_cts_summary.txt w]
puts $summary [format "cells             %d" [dict get $area cells]]
puts $summary [format "cell area         %.1f um2" [dict get $area cell_area]]
puts $summary [format "utilization       %.1f %%" [dict get $area utilization]]
puts $summary [format "tree cells        %d" $tree_cells]
puts $summary [format "hold cells        %d" $hold_cells]
foreach corner $::env(CORNERS) {
    set figures [clock_figures $corner $port_pins]
    puts $summary [format "%s insertion      %.1f ps" $corner [dict get $figures mean]]
    puts $summary [format "%s skew           %.1f ps" $corner [dict get $figures skew]]
    puts $summary [format "%s port offset    %.1f ps at %d port registers" $corner \
        [dict get $figures port_offset] [llength $port_pins]]
    puts $summary [format "%s SRAM offset    %+.1f ps" $corner [dict get $figures macro_offset]]
    puts $summary [format "%s setup WNS      %.1f ps" $corner [worst_slack -max -scene $corner]]
    puts $summary [format "%s hold WNS       %.1f ps" $corner [worst_slack -min -scene $corner]]
}
puts $summary [format "setup TNS         %.1f ps" [total_negative_slack -max]]
close $summary

write_db $::env(RESULTS_DIR)/5_2_cts.odb
write_def $::env(RESULTS_DIR)/5_2_cts.def
