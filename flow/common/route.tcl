# Routing and fill

set checkpoint $::env(RESULTS_DIR)/5_2_cts.odb
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/repair.tcl

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# Keep the clock tree out of setup repair where the clock arrivals are fixed
set setup_repair_options {}
if {[info exists ::env(FIXED_CLOCK)]} {
    set setup_repair_options -skip_last_gasp
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Time the clock through its tree
set_propagated_clock [all_clocks]

# Route globally
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/6_route_congestion.rpt
estimate_parasitics -global_routing

# Time the ports from the mean arrival of the tree
# The constraints are read again once the wires are estimated, because the
# register that stands for the mean arrival is chosen as they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair on the routes' estimates, then route again where cells moved
set held [get_ports -quiet scan_en]
if {[llength $held]} {
    unset_case_analysis $held
}
repair_design
if {[llength $held]} {
    set_case_analysis 0 $held
}
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_repair_options
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
remove_unloaded_buffers
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement
global_route -congestion_report_file $reports/6_route_congestion.rpt
estimate_parasitics -global_routing
set grt_wns [worst_slack -max]
set grt_hold [worst_slack -min]

# Route in detail
# The router's own choices follow a fixed seed, so that two runs give the
# same wires.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $::env(ROUTE_SEED) -output_drc $reports/6_route_drc.rpt -verbose 1

# Repair hold on the extracted wires, and route the repairs
# Port paths lose several picoseconds of hold from the global routes'
# estimate to extraction, more than a margin at global routing covers without
# failing setup on the control inputs.
set spef $::env(RESULTS_DIR)/6_route.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set cells_before [llength [$block getInsts]]
global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
remove_unloaded_buffers
detailed_placement
global_route -end_incremental
set routed_repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $::env(ROUTE_SEED) -output_drc $reports/6_route_drc.rpt -verbose 1

# Match the clock arrivals to the reference build's, where one is given
if {[info exists ::env(MATCH_REFERENCE)]} {
    write_db $::env(RESULTS_DIR)/6_1_routed.odb
    source [file dirname [info script]]/match_arrivals.tcl
}
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
    set drc [open $reports/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}

# Fill the rows, and join the fill to the supplies
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Write the final database before any extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

set area [area_figures]
set wire 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set wire [expr {$wire + [[$net getWire] getLength]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set summary [open $reports/6_route_summary.txt w]
puts $summary [format "cells             %d" [dict get $area cells]]
puts $summary [format "cell area         %.1f um2" [dict get $area cell_area]]
puts $summary [format "utilization       %.1f %%" [dict get $area utilization]]
puts $summary [format "repair cells      %d at global route, %d after detailed routing" \
    $repair_cells $routed_repair_cells]
puts $summary [format "routed setup WNS  %.1f ps at global route" $grt_wns]
puts $summary [format "routed hold WNS   %.1f ps at global route" $grt_hold]
puts $summary [format "signal wire       %.0f um" [expr {double($wire) / $dbu}]]
puts $summary [format "DRC violations    %d" $violations]
close $summary
if {$violations} {
    error "route: $violations violations are left after detailed routing"
}
