# Top ECO on the routed wires and fill

set checkpoint $::env(RESULTS_DIR)/6_2_route.odb
source [file dirname [info script]]/../common/read_corners.tcl
source [file dirname [info script]]/../common/read_design.tcl
source [file dirname [info script]]/clock_nodes.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
lassign [split $::env(SIGNAL_LAYERS) -] bottom top

# Measure the routed top on its extracted wires
proc measure {} {
    global block
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set figures {}
    foreach corner {ss ff} {
        lappend figures [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst getName]/pipe_clk
        }
    }
    set tap [iterm_name [output_iterm [$block findInst spine_tap]]]
    lappend figures [expr {[lindex [reach [list $tap]] 0] - [lindex [reach $pins] 0]}]
    return $figures
}
set before [measure]

# Repair timing on the extracted wires, and route the changes
# On the extracted wires the fast corner's short port paths come out some 10 ps worse for hold
# than on the global routes, so hold is mended once more where the wires are known.
set routed_repair_options {}
if {[info exists ::env(ECO_MORE_ROUNDS)]} {
    lappend routed_repair_options -more_rounds
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    lappend routed_repair_options -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -route_args [list -or_seed $::env(ROUTE_SEED)] {*}$routed_repair_options

# Mend hold on the spine's pipe outputs as flat timing sees it
# The port budgets count from the register nearest the mean clock arrival. Timed flat, that
# register lies in a partition, whose clock shares only the H-tree's root with the spine's
# registers, and the derates on the rest of both paths take about 30 ps of hold from the spine's
# outputs that the top alone credits back. Those outputs are held to that much more here, with
# every other cell locked, and the constraints are read again afterwards.
set spine_outputs [get_ports {out_disp_valid out_disp[*] in_hdr_ready scan_out[16] scan_out[17] scan_out[18]
    scan_out[19]}]
set_output_delay {*}[at_mean_arrival pipe_clk] -min [expr {-$::env(PORT_HOLD_OFFSET)}] $spine_outputs
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Cap the buffers, since the repair otherwise also pads every endpoint up to the slack that it
# keeps in hand, some 1,400 buffers beyond the few that the outputs need.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent 0.1
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] hold cells on the spine's outputs"
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Mend setup on the spine's pipe outputs as flat timing sees it
# The same reference register costs the outputs about as much setup flat as it costs them hold,
# which matters at the speed grade's period. Their budgets are tightened by that much, every
# other output keeps its own, and the constraints are read again afterwards.
if {[info exists ::env(PORT_SETUP_OFFSET)]} {
    set outside [at_mean_arrival pipe_clk]
    set_output_delay {*}$outside -max [expr {300 + $::env(PORT_SETUP_OFFSET)}] [get_ports {out_disp_valid out_disp[*]}]
    set_output_delay {*}$outside -max [expr {225 + $::env(PORT_SETUP_OFFSET)}] [get_ports in_hdr_ready]
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    detailed_placement
    global_route -end_incremental
    puts "eco: setup repair on the outputs, [expr {[llength [$block getInsts]] - $cells_before}] cells added"
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Trim the spine's tap on the extracted wires
# The folded spine branch runs through the crowded spine, and its detailed route came out some
# 10 ps slower than its global route, while the partition pins came out faster. The tap and the
# gate's stand-in take the buffer size that brings the tap closest to the partition pins at both
# corners. A resized cell moves to the nearest legal place, every other cell stays locked, and
# only the resized cells' nets are routed again.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set pin_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend pin_pins [$inst getName]/pipe_clk
    }
}
set pin_targets [reach $pin_pins]
set tap_pin [iterm_name [output_iterm [$block findInst spine_tap]]]
set reached [reach [list $tap_pin]]
puts [format "eco: spine tap at %.1f ps (ss) and %.1f ps (ff), partition pins at %.1f ps and %.1f ps" {*}$reached {*}$pin_targets]
global_route -start_incremental
set resized {}
foreach name {spine_tap spine_copy_gate} {
    if {abs([lindex $pin_targets 0] - [lindex $reached 0]) <= $::env(TAP_TOLERANCE)} {
        break
    }
    set cell [$block findInst $name]
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set original [[$cell getMaster] getName]
    set best {}
    foreach master [concat $original $::env(TAP_TRIM_CELLS)] {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set trial [reach [list $tap_pin]]
        set miss [expr {abs([lindex $pin_targets 0] - [lindex $trial 0]) + abs([lindex $pin_targets 1] - [lindex $trial 1])}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $master $trial]
        }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $cell setDoNotTouch $kept
    set reached [lindex $best 2]
    if {[lindex $best 1] ne $original} {
        lappend resized $cell
    }
    puts [format "eco: %s from %s to %s, spine tap at %.1f ps (ss) and %.1f ps (ff)" $name $original [lindex $best 1] {*}$reached]
}
if {[llength $resized]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set statuses [lmap cell $resized {$cell getPlacementStatus}]
    foreach cell $resized {
        $cell setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach cell $resized status $statuses {
        $cell setPlacementStatus $status
    }
    foreach cell $resized {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
if {[llength $resized]} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1
}

# Match the clock arrivals to the reference build's, where one is given
if {[info exists ::env(MATCH_REFERENCE)]} {
    write_db $::env(RESULTS_DIR)/6_3_trimmed.odb
    source [file dirname [info script]]/../common/figures.tcl
    source [file dirname [info script]]/../common/match_arrivals.tcl
}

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

# Measure again, and write the figures before and after
set after [measure]
set table [open $reports/6_eco_figures.txt w]
puts $table [format "%-24s %10s %10s" figure before after]
foreach name {"ss setup WNS (ps)" "ss setup TNS (ps)" "ss hold WNS (ps)" "ss hold TNS (ps)" \
        "ff setup WNS (ps)" "ff setup TNS (ps)" "ff hold WNS (ps)" "ff hold TNS (ps)" "spine tap - pins (ps)"} \
        old $before new $after {
    puts $table [format "%-24s %10.1f %10.1f" $name $old $new]
}
close $table
puts [read [open $reports/6_eco_figures.txt]]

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
    error "eco: $violations violations, $wiring_faults wiring faults and $antennas antenna faults are left after routing"
}
