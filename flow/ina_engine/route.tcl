# Top detailed route and fill

set checkpoint $::env(RESULTS_DIR)/6_1_grt.odb
source [file dirname [info script]]/../common/read_corners.tcl
source [file dirname [info script]]/../common/read_design.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally again for the detailed router's guides
global_route -allow_congestion

# Route in detail on M2 to M7
# M8 and M9 carry the supply mesh alone. The router's own choices follow a fixed seed, so that
# two runs give the same wires.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1

# Repair timing on the extracted wires, and route the changes
# On the extracted wires the fast corner's short port paths come out some 10 ps worse for hold
# than on the global routes, so hold is mended once more where the wires are known.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -route_args [list -or_seed $::env(ROUTE_SEED)]

# Count what the router left
file delete $reports/6_route_drc.rpt
detailed_route -check_only -output_drc $reports/6_route_drc.rpt
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
    set drc [open $reports/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set antennas [check_antennas]

# Fill the rows, and join the fill to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set wiring_faults [check_wiring]

# Write the final database before any extraction
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Write the route summary
set cells 0
set cell_area 0.0
set wire 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wire [[$net getWire] getLength]
    }
}
set summary [open $reports/6_route_summary.txt w]
puts $summary [format "cells             %d" $cells]
puts $summary [format "cell area         %.1f um2" $cell_area]
puts $summary [format "signal wire       %.0f um" [expr {double($wire) / $dbu}]]
puts $summary [format "DRC violations    %d" $violations]
puts $summary [format "antenna faults    %d" $antennas]
puts $summary [format "wiring faults     %d" $wiring_faults]
close $summary
puts [read [open $reports/6_route_summary.txt]]
if {$violations || $wiring_faults || $antennas} {
    error "route: $violations violations, $wiring_faults wiring faults and $antennas antenna faults are left after routing"
}
