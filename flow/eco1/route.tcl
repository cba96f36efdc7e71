# ECO 1: detailed routing, repair of the changed nets, and fill

set checkpoint $::env(RESULTS_DIR)/7_1_patch.odb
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
lassign [split $::env(SIGNAL_LAYERS) -] bottom top

# Read what the patch added and which nets it changed
proc read_list {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}
set added_names [lmap line [read_list $reports/eco1_added.txt] {lindex $line 0}]
set touched_names [read_list $reports/eco1_touched_nets.txt]

# Hold every other net's wires where they are
# The detailed router also rips up and reroutes neighbours, on every layer, so each net that the
# patch did not touch is made special for the routing, with its wires as fixed shapes, and its
# own wire is set aside and put back afterwards.
set touched [dict create]
foreach name $touched_names {
    dict set touched $name 1
}
# Nets with wires on the lower layers over a new cell stay free, so the router can reach the
# cell's pins, unless they also have wires above the ECO's top layer.
set margin [expr {int($::env(ECO_ACCESS_MARGIN) * $dbu)}]
set bin [expr {4 * $margin}]
set cell_bins [dict create]
foreach name $added_names {
    set box [[$block findInst $name] getBBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
            dict lappend cell_bins "$x $y" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}
proc over_new_cell {shape} {
    global cell_bins bin
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
            if {![dict exists $cell_bins "$x $y"]} {
                continue
            }
            foreach box [dict get $cell_bins "$x $y"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    return 1
                }
            }
        }
    }
    return 0
}

set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set held_wires [dict create]
set free_nets 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    set free 0
    set high 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
                set high 1
                break
            }
            continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
            set high 1
            break
        }
        if {$level <= 3 && [over_new_cell $shape]} {
            set free 1
        }
    }
    if {$high} {
        set free 0
    }
    if {$free} {
        incr free_nets
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    odb::dbWire_detach $wire
    dict set held_wires $net $wire
}
puts "eco1: [dict size $held_wires] nets held as fixed shapes while the changed nets are routed, $free_nets over new cells left free"

# Route the changed nets in detail, below M6
detailed_route -bottom_routing_layer $bottom -top_routing_layer $::env(ECO_TOP_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1

# Give the held nets their own wires back
dict for {net wire} $held_wires {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    odb::dbWire_attach $wire $net
}

# Time the routed patch on its extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set table [open $reports/eco1_routed_timing.txt w]
foreach corner {ss ff} {
    puts $table [format "%s setup WNS        %8.1f ps" $corner [worst_slack -max -scene $corner]]
    puts $table [format "%s hold WNS         %8.1f ps" $corner [worst_slack -min -scene $corner]]
}
close $table
puts [read [open $reports/eco1_routed_timing.txt]]

# Count what the router left
file delete $reports/eco1_route_drc.rpt
detailed_route -check_only -output_drc $reports/eco1_route_drc.rpt
set violations 0
if {[file exists $reports/eco1_route_drc.rpt]} {
    set drc [open $reports/eco1_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set antennas [check_antennas]

# Fill the rows, and join the fill to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set wiring_faults [check_wiring]

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Write the route summary
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $reports/6_route_summary.txt w]
puts $summary [format "cells             %d" $cells]
puts $summary [format "cell area         %.1f um2" $cell_area]
puts $summary [format "DRC violations    %d" $violations]
puts $summary [format "antenna faults    %d" $antennas]
puts $summary [format "wiring faults     %d" $wiring_faults]
close $summary
puts [read [open $reports/6_route_summary.txt]]
if {$violations || $wiring_faults || $antennas} {
    error "eco1: $violations violations, $wiring_faults wiring faults and $antennas antenna faults are left after routing"
}
