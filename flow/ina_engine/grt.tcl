# Top global route

set checkpoint $::env(RESULTS_DIR)/5_cts.odb
source [file dirname [info script]]/../common/read_corners.tcl
source [file dirname [info script]]/../common/read_design.tcl
source [file dirname [info script]]/../common/repair.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)

# Time the ports from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally and read the overflow
proc route_globally {} {
    global reports
    tee -variable routed {
        global_route -allow_congestion -verbose -congestion_report_file $reports/6_1_grt_congestion.rpt
    }
    if {![regexp {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routed -> overflow]} {
        error "grt: the global route printed no congestion report"
    }
    return $overflow
}
file delete $reports/6_1_grt_congestion.rpt
set first_overflow [route_globally]

# Size the stand-in for the gate in the spine branch again, on the routes
# The H-tree's wide wires come out faster on the routes than the placement made them, and the
# spine's tap has to stay with the partition pins.
source [file dirname [info script]]/clock_nodes.tcl
set estimate {estimate_parasitics -global_routing}
{*}$estimate
set pin_pins [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    format %s/pipe_clk [$inst getName]
}]
set targets [reach $pin_pins]
set stand_in [$block findInst spine_copy_gate]
set tap_pin [iterm_name [output_iterm [$block findInst spine_tap]]]
$stand_in setDoNotTouch 0
set reached [choose_master $stand_in [list $tap_pin] $targets]
$stand_in setDoNotTouch 1
puts [format "grt: partition pins at %.1f ps, %.1f ps fast, spine tap at %.1f ps, %.1f ps fast, through %s" \
    {*}$targets {*}$reached [[$stand_in getMaster] getName]]

# Repair on the routes' wires, then route again where cells moved
# Free scan_en from its case analysis while the limits are repaired, so that its net keeps a
# buffer tree.
set held [get_ports scan_en]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
set_opt_config -close_reachable 1 -wide_late_nets 1 -area_per_period $::env(AREA_PER_PERIOD)
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
remove_unloaded_buffers
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement
set overflow [route_globally]
estimate_parasitics -global_routing

# Report timing on the global routes at both corners
foreach scene {ss ff} {
    report_checks -path_delay max -scene $scene -group_path_count 10 -format full -fields {slew cap fanout} \
        > $reports/6_1_grt_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 -format full > $reports/6_1_grt_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_limits.rpt
set wns [worst_slack -max -scene ss]
set hold [tcl::mathfunc::min [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
set summary [open $reports/6_1_grt_summary.txt w]
foreach scene {ss ff} {
    puts $summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $summary [format "overflow          %d, %d before the repair" $overflow $first_overflow]
puts $summary [format "repair cells      %d" $repair_cells]

# Start detailed routing only from a clean and nearly timed global route
# A route that misses the gate is kept under another name for a look, and the stage fails.
set ready [expr {$overflow == 0 && $wns >= -$::env(ROUTE_SETUP_GATE) && $hold >= -$::env(ROUTE_HOLD_GATE)}]
puts $summary [format "detailed route    %s (gate: no overflow, setup WNS above -%s ps, hold WNS above -%s ps)" \
    [expr {$ready ? "may start" : "must wait"}] $::env(ROUTE_SETUP_GATE) $::env(ROUTE_HOLD_GATE)]
close $summary
puts [read [open $reports/6_1_grt_summary.txt]]
set name [expr {$ready ? "6_1_grt" : "6_1_grt_rejected"}]
write_db $::env(RESULTS_DIR)/$name.odb
write_def $::env(RESULTS_DIR)/$name.def
if {!$ready} {
    error "grt: the global route misses the gate for detailed routing, see $reports/6_1_grt_summary.txt"
}
