# Placement

set checkpoint $::env(RESULTS_DIR)/4_pdn.odb
source [file dirname [info script]]/read_design.tcl

set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)

# Give each tied pin its own tie cell, as the SRAMs' write masks need
foreach tie [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    set master
}]] {
    foreach mterm [$tie getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            repair_tie_fanout [$tie getName]/[$mterm getName]
        }
    }
}

# Place globally, driven by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout
# The shift enable is held low by case analysis in the functional mode, so it
# is freed while the repair buffers it. Otherwise it keeps all its loads.
estimate_parasitics -placement
set held [get_ports -quiet scan_en]
if {[llength $held]} {
    unset_case_analysis $held
}
repair_design
if {[llength $held]} {
    set_case_analysis 0 $held
}

# Legalize, repair setup, and legalize the repairs
detailed_placement
if {[info exists ::env(SPARE_TABLE)]} {
    source [file dirname [info script]]/spares.tcl
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} \
    > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt
report_wns > $reports/5_place_slack.rpt
report_tns >> $reports/5_place_slack.rpt
report_worst_slack -min >> $reports/5_place_slack.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# Count cells, flavors and utilization, with taps in the area but not among the cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set used_area 0.0
set flavors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    dict incr flavors [lindex [split [$master getName] _] end]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def

# Write the placed netlist for the equivalence check
write_verilog $::env(RESULTS_DIR)/5_place.v

# Route globally to see the congestion
tee -variable routed {
    global_route -allow_congestion -verbose
}
if {![regexp {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routed -> overflow]} {
    error "place: the global route printed no congestion report"
}
set report [open $reports/5_place_congestion.rpt w]
puts $report $routed
close $report

set summary [open $reports/5_place_summary.txt w]
puts $summary [format "placed cells      %d" $cells]
puts $summary [format "cell area         %.1f um2" $cell_area]
puts $summary [format "utilization       %.1f %%" [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "setup WNS         %.1f ps" $wns]
puts $summary [format "setup TNS         %.1f ps" $tns]
puts $summary [format "hold WNS          %.1f ps" $hold]
puts $summary "route overflow    $overflow"
dict for {flavor count} $flavors {
    puts $summary [format "cells of flavor %-3s %.1f %%" $flavor [expr {100.0 * $count / $cells}]]
}
close $summary
