# Top placement

set checkpoint $::env(RESULTS_DIR)/4_pdn.odb
source [file dirname [info script]]/../common/read_design.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)

# Buffer every port, so that no port meets the partitions or the spine logic directly
buffer_ports -inputs -outputs
global_connect

# Global placement, timed
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout
# Free scan_en from its case analysis while the repair runs, so that its net gets a buffer tree.
# Long wires between the spine and the outer partitions get a repeater at least every
# MAX_WIRE_LENGTH, so that the setup repair starts from evenly spaced, sized repeaters.
estimate_parasitics -placement
set held [get_ports scan_en]
unset_case_analysis $held
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 $held

# Add the spare clusters on a legal placement
if {[info exists ::env(SPARE_TABLE)]} {
    detailed_placement
    source [file dirname [info script]]/../common/spares.tcl
}

# Repair setup
# The long control wires are buffered for slew and length alone so far. Size and buffer them for
# timing too, so that the placed slack shows what the clock tree stage starts from.
estimate_parasitics -placement
repair_timing -setup
global_connect

# Legalize
detailed_placement
check_placement

# Placed timing at the slow corner, functional mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} \
    > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# Tap distance
# Rows that meet at a rail share the well under it, and a tap ties the wells at both its edges.
# Every point of a cell must lie within the kit's 30 um of a tap along both of its wells.
set tap_limit [expr {30 * $dbu}]
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend ties [$box yMin] [list [$box xMin] [$box xMax]]
        dict lappend ties [$box yMax] [list [$box xMin] [$box xMax]]
    }
}
dict for {y spans} $ties {
    dict set ties $y [lsort -integer -index 0 $spans]
}
proc tap_distance {left right y} {
    global ties
    if {![dict exists $ties $y]} {
        return inf
    }
    set spans [dict get $ties $y]
    set points [list $left $right]
    foreach a [lrange $spans 0 end-1] b [lrange $spans 1 end] {
        set middle [expr {([lindex $a 1] + [lindex $b 0]) / 2}]
        if {$middle > $left && $middle < $right} {
            lappend points $middle
        }
    }
    set farthest 0
    foreach point $points {
        set nearest inf
        foreach span $spans {
            set gap [expr {max([lindex $span 0] - $point, $point - [lindex $span 1], 0)}]
            if {$gap < $nearest} {
                set nearest $gap
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    return $farthest
}
set cells 0
set cell_area 0.0
set macro_area 0.0
set far_cells 0
set worst_tap 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set distance [expr {max([tap_distance [$box xMin] [$box xMax] [$box yMin]], [tap_distance [$box xMin] [$box xMax] [$box yMax]])}]
    set worst_tap [expr {max($worst_tap, $distance)}]
    if {$distance > $tap_limit} {
        incr far_cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def

# Write the placed netlist for the equivalence check
write_verilog $::env(RESULTS_DIR)/5_place.v

# Congestion, from a global route of the placed design
# The router writes its report only where it finds overflow, so drop the one of an earlier run.
file delete $reports/5_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt

set summary [open $reports/5_place_summary.txt w]
puts $summary [format "placed cells      %d" $cells]
puts $summary [format "cell area         %.1f um2" $cell_area]
puts $summary [format "utilization       %.1f %% with the partitions, %.1f %% of the free area" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "setup WNS         %.1f ps" $wns]
puts $summary [format "setup TNS         %.1f ps" $tns]
puts $summary [format "hold WNS          %.1f ps" $hold]
puts $summary [format "farthest from tap %.1f um, %d cells over 30 um" [expr {$worst_tap / double($dbu)}] $far_cells]
close $summary

if {$far_cells} {
    error "place: $far_cells cells lie over 30 um from a tap along one of their wells"
}
