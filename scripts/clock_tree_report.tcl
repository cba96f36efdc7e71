# Clock tree figures of the top level

# Read the layout at both corners, with its parasitics
set checkpoint $::env(CHECKPOINT)
source [file dirname [info script]]/../flow/common/read_corners.tcl
source [file dirname [info script]]/../flow/common/read_design.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef -corner ss $::env(SPEF_SS)
        read_spef -corner ff $::env(SPEF_FF)
    }
    default {
        error "clock report: PARASITICS is $::env(PARASITICS), not placement, global_routing or extracted"
    }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scenes {ss ff}
set libs [dict create ss $::env(PARTITION_LIB) ff $::env(PARTITION_LIB_FF)]
set failures {}
set lines {}
proc say {text} {
    global lines
    puts "clock report: $text"
    lappend lines $text
}

# Early and late rising arrival of pipe_clk at a pin
proc arrivals {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp {\(pipe_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}
proc middle {pair} {
    expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}
}

# Clock insertion inside a partition, from its view, at the slew at its pin
proc view_insertion {lib pin slew kind} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\((\w*)\)\s*\{\s*values\("([^"]*)"}]
    if {$start < 0 || ![regexp $pattern $group -> template table]} {
        return 0.0
    }
    set table [split [string map {" " ""} $table] ,]
    if {[llength $table] == 1} {
        return [lindex $table 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
    regexp $pattern $text -> index
    set index [split [string map {" " ""} $index] ,]
    set at [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set step 1} {$step < [llength $index] - 1 && [lindex $index $step] < $at} {incr step} {}
    set share [expr {($at - [lindex $index $step-1]) / double([lindex $index $step] - [lindex $index $step-1])}]
    expr {[lindex $table $step-1] + $share * ([lindex $table $step] - [lindex $table $step-1])}
}

# Cells on the clock path from the port to a pin, nearest the port first
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock report: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        lappend cells $inst
        set next NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ([[$input getMTerm] getSigType] eq "CLOCK" || $next eq "NULL")} {
                set next [$input getNet]
            }
        }
        set net $next
        if {[llength $cells] > 100} {
            error "clock report: the clock path to [[$iterm getInst] getName] does not end at a port"
        }
    }
    lreverse $cells
}

# Longest wire between neighbours on a clock path, from the port to the pin, between cell centres
proc longest_hop {cells iterm} {
    set points {}
    foreach inst [concat $cells [list [$iterm getInst]]] {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set longest 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        set longest [expr {max($longest, $span)}]
    }
    return $longest
}

# Find the partitions and the spine
set partitions [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] $inst
}]
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 8} {
    error "clock report: [llength $partitions] partitions, not 8"
}
set widest 0
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set gap [expr {[[[lindex $partitions $index] getBBox] xMin] - [[[lindex $partitions $index-1] getBBox] xMax]}]
    if {$gap > $widest} {
        set widest $gap
        set spine_west [[[lindex $partitions $index-1] getBBox] xMax]
        set spine_east [[[lindex $partitions $index] getBBox] xMin]
    }
}

# List the top's registers on the pipe clock, without clock gates
set registers {}
set spine_registers {}
foreach pin [all_registers -rise_clock pipe_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    set name [get_full_name $pin]
    lappend registers $name
    set inst [$block findInst [get_full_name $cell]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $spine_west && $x < $spine_east} {
        lappend spine_registers [$inst findITerm [lindex [split $name /] end]]
    }
}
if {![llength $spine_registers]} {
    error "clock report: no register of the pipe clock lies in the spine"
}
say [format "%d registers on pipe_clk at the top, %d of them in the spine" [llength $registers] [llength $spine_registers]]

# Find the spine's tap, where the clock paths of all its registers part
set common_path {}
set step [expr {max(1, [llength $spine_registers] / 500)}]
for {set index 0} {$index < [llength $spine_registers]} {incr index $step} {
    set clock_iterm [lindex $spine_registers $index]
    set path [clock_path $clock_iterm]
    if {![llength $common_path]} {
        set common_path $path
    } else {
        set length 0
        while {$length < min([llength $common_path], [llength $path]) && [lindex $common_path $length] eq [lindex $path $length]} {
            incr length
        }
        set common_path [lrange $common_path 0 $length-1]
    }
}
if {![llength $common_path]} {
    error "clock report: the spine's registers share no clock cell"
}
set tap_cell [lindex $common_path end]
set tap_pin ""
foreach iterm [$tap_cell getITerms] {
    if {[$iterm isOutputSignal]} {
        set tap_pin "[$tap_cell getName]/[[$iterm getMTerm] getName]"
    }
}

# Check the structure of the H-tree
# Every partition must be reached through the same number of cells, and no wire of a path may
# span more than the hop limit.
set hop_limit [expr {round($::env(CLOCK_HOP_LIMIT) * $dbu)}]
set depths {}
say [format "%-10s %6s %10s" tap cells "longest wire um"]
foreach partition $partitions {
    set clock_iterm ""
    foreach iterm [$partition getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_iterm $iterm
        }
    }
    set path [clock_path $clock_iterm]
    set hop [longest_hop $path $clock_iterm]
    lappend depths [llength $path]
    say [format "%-10s %6d %10.1f" [$partition getName] [llength $path] [expr {$hop / double($dbu)}]]
    if {$hop > $hop_limit} {
        lappend failures [format "%s has a clock wire of %.1f um, over the limit of %.1f um" [$partition getName] [expr {$hop / double($dbu)}] $::env(CLOCK_HOP_LIMIT)]
    }
}
if {[llength [lsort -unique $depths]] != 1} {
    lappend failures "the partitions are reached through [join [lsort -unique -integer $depths] {, }] cells, not one number"
}

# Measure the taps, the insertion and the skew at each corner
foreach scene $scenes {
    set taps {}
    set flat_low inf
    set flat_high -inf
    set flat_latest 0.0
    foreach partition $partitions {
        set pin "[$partition getName]/pipe_clk"
        set times [arrivals $pin $scene]
        if {![llength $times]} {
            error "clock report: no pipe_clk arrival at $pin"
        }
        dict set taps [$partition getName] [middle $times]
        set slew [get_property [get_pins $pin] slew_max_rise]
        set shortest [view_insertion [dict get $libs $scene] pipe_clk $slew min]
        set longest [view_insertion [dict get $libs $scene] pipe_clk $slew max]
        set flat_low [expr {min($flat_low, [middle $times] + $shortest)}]
        set flat_high [expr {max($flat_high, [middle $times] + $longest)}]
        set flat_latest [expr {max($flat_latest, [lindex $times 1] + $longest)}]
    }
    set tap_times [arrivals $tap_pin $scene]
    dict set taps spine [middle $tap_times]
    set tap_values [dict values $taps]
    set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]

    set low inf
    set high -inf
    set latest 0.0
    foreach pin $registers {
        set times [arrivals $pin $scene]
        if {![llength $times]} {
            continue
        }
        set low [expr {min($low, [middle $times])}]
        set high [expr {max($high, [middle $times])}]
        set latest [expr {max($latest, [lindex $times 1])}]
    }
    set skew [expr {$high - $low}]
    set flat_skew [expr {max($high, $flat_high) - min($low, $flat_low)}]
    set insertion [expr {max($latest, $flat_latest)}]

    say "$scene corner"
    say [format "  %-28s %s" "tap arrival ps" [join [lmap {name time} $taps {format "%s %.1f" $name $time}] ", "]]
    say [format "  %-28s %.1f ps (spine tap at %s)" "tap spread" $spread $tap_pin]
    say [format "  %-28s %.1f to %.1f ps, skew %.1f ps" "top registers" $low $high $skew]
    say [format "  %-28s %.1f to %.1f ps, skew %.1f ps" "flat design, estimated" [expr {min($low, $flat_low)}] [expr {max($high, $flat_high)}] $flat_skew]
    say [format "  %-28s %.1f ps" "insertion, latest register" $insertion]
    say [format "  %-28s setup WNS %.1f ps, TNS %.1f ps" "slack" [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    say [format "  %-28s hold WNS %.1f ps, TNS %.1f ps" "" [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]

    if {$spread > $::env(SPREAD_LIMIT)} {
        lappend failures [format "%s tap spread %.1f ps over %s ps" $scene $spread $::env(SPREAD_LIMIT)]
    }
    if {$flat_skew > $::env(SKEW_LIMIT)} {
        lappend failures [format "%s skew over the flat design %.1f ps over %s ps" $scene $flat_skew $::env(SKEW_LIMIT)]
    }
    if {$insertion > $::env(INSERTION_LIMIT)} {
        lappend failures [format "%s insertion %.1f ps over %s ps" $scene $insertion $::env(INSERTION_LIMIT)]
    }
}

# Write the verdict
foreach failure $failures {
    say "FAIL $failure"
}
say [expr {[llength $failures] ? "clock tree FAILED" : "clock tree passed"}]
set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
if {[llength $failures]} {
    error "clock report: [llength $failures] checks failed"
}
