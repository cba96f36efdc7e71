# Clock tree cells placed by script

# Wires are estimated from the placement unless a stage has routes to go by
set estimate {estimate_parasitics -placement}

# Cells that a new cell must not overlap, as spans by row
proc fixed_spans {} {
    global block fixed
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Place a cell on the free sites nearest a point, and fix it
# Movable cells under it give way at the next legalization.
proc place_free {inst x y} {
    global block fixed
    if {![info exists fixed]} {
        fixed_spans
    }
    set width [[$inst getMaster] getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] >= $width} {
            lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
        }
    }
    set best inf
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry rise row
        if {$rise >= $best} {
            break
        }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set spans [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
        set first [expr {[$box xMin] + max(0, min(($x - $width / 2 - [$box xMin]) / $site, ([$box xMax] - $width - [$box xMin]) / $site)) * $site}]
        for {set step 0} {$rise + $step * $site < $best} {incr step} {
            set inside 0
            foreach left [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set inside 1
                set free 1
                foreach span $spans {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                set distance [expr {$rise + abs($left + $width / 2 - $x)}]
                if {$free && $distance < $best} {
                    set best $distance
                    set place [list $left [$box yMin] [$row getOrient]]
                }
            }
            if {!$inside} {
                break
            }
        }
    }
    if {![info exists place]} {
        error "cts: no room for [$inst getName] near $x $y"
    }
    lassign $place left bottom orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    dict lappend fixed $bottom [list $left [expr {$left + $width}]]
}

# Input and output of a buffer
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}
proc output_net {inst} {
    [output_iterm $inst] getNet
}

# Make a buffer at a point, fed from a net, with a net named after it on its output
# The net's name must differ from the cell's, since a netlist reader refuses a wire
# and a cell of one name.
proc add_buffer {name master x y input_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    place_free $inst $x $y
    return $inst
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc nearest_index {values x} {
    set best 0
    for {set index 1} {$index < [llength $values]} {incr index} {
        if {abs([lindex $values $index] - $x) < abs([lindex $values $best] - $x)} {
            set best $index
        }
    }
    return $best
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Middle of the cells of some pins
proc sink_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

# Rising pipe clock arrival at a pin, midway between early and late
proc arrival {pin {scene ss}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp {\(pipe_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cts: no rising pipe_clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival of some pins at the slow and the fast corner
proc reach {pins} {
    lmap scene {ss ff} {mean [lmap pin $pins {arrival $pin $scene}]}
}

# Clock insertion inside a partition, from its timing view
# The view gives the shortest and longest rising insertion against the slew at its clock pin.
# Take their middle at the given slew.
proc view_insertion {lib pin slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "cts: $lib has no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\((\w*)\)\s*\{\s*values\("([^"]*)"}]
        if {![regexp $pattern $group -> template table]} {
            return 0.0
        }
        set table [split [string map {" " ""} $table] ,]
        if {$template eq "scalar" || [llength $table] == 1} {
            lappend values [lindex $table 0]
            continue
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
        if {![regexp $pattern $text -> index]} {
            error "cts: $lib has no template $template"
        }
        set index [split [string map {" " ""} $index] ,]
        set at [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
        for {set step 1} {$step < [llength $index] - 1 && [lindex $index $step] < $at} {incr step} {}
        set low [lindex $index $step-1]
        set high [lindex $index $step]
        set share [expr {($at - $low) / double($high - $low)}]
        lappend values [expr {[lindex $table $step-1] + $share * ([lindex $table $step] - [lindex $table $step-1])}]
    }
    mean $values
}

# Add delay in front of a buffer until its registers reach a target
# Each step puts one delay cell, placed at the given point, between the tree and the buffer, until
# the slow corner is met. The last cell's size and threshold voltage are then chosen to come
# closest at both corners.
proc match_delay {first pins targets tolerance x y} {
    global delay_count
    incr delay_count 0
    set target [lindex $targets 0]
    set reached [reach $pins]
    set step 0.0
    set added {}
    while {$target - [lindex $reached 0] > max($tolerance, $step / 2)} {
        if {[llength $added] >= 40} {
            error "cts: [$first getName] is still [expr {$target - [lindex $reached 0]}] ps early after 40 delay cells"
        }
        set input [input_iterm $first]
        set delay [add_buffer delay_[incr delay_count] $::env(DELAY_BUFFER) $x $y [$input getNet]]
        $input disconnect
        $input connect [output_net $delay]
        lappend added $delay
        {*}$::estimate
        set next [reach $pins]
        set step [expr {[lindex $next 0] - [lindex $reached 0]}]
        set reached $next
    }
    if {[llength $added]} {
        set reached [choose_master [lindex $added end] $pins $targets]
    }
    return $reached
}

# Give a cell the delay cell that brings its registers closest to the targets at both corners
proc choose_master {cell pins targets} {
    set best {}
    foreach master $::env(DELAY_CELLS) {
        $cell swapMaster [[ord::get_db] findMaster $master]
        {*}$::estimate
        set reached [reach $pins]
        set miss [expr {abs([lindex $targets 0] - [lindex $reached 0]) + abs([lindex $targets 1] - [lindex $reached 1])}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $master $reached]
        }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    set box [$cell getBBox]
    place_free $cell [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    {*}$::estimate
    lindex $best 2
}

# Register clock pins behind a clock net, through buffers, inverters and gates
proc clock_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend found [iterm_name $iterm]
            } else {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

# Corners of a path that starts at a point and runs the given lengths inside a box
# Each length after the first runs as far as it can towards the other long side of the box, and
# the rest of it along the box, always the same way. Of the four ways to start, the one that ends
# nearest the target is taken.
proc fold_path {start lengths box target} {
    lassign $box x_low y_low x_high y_high
    set best {}
    foreach first {-1 1} {
        foreach drift {-1 1} {
            lassign $start x y
            set way $first
            set points {}
            foreach length $lengths {
                set goal [expr {$way > 0 ? $y_high : $y_low}]
                set rise [expr {min($length, abs($goal - $y))}]
                set y [expr {$y + $way * $rise}]
                set x [expr {$x + $drift * ($length - $rise)}]
                lappend points [list [expr {round($x)}] [expr {round($y)}]]
                set way [expr {-$way}]
            }
            if {$x < $x_low || $x > $x_high} {
                continue
            }
            set miss [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $points]
            }
        }
    }
    if {![llength $best]} {
        error "cts: no fold of [join $lengths {, }] fits into the box $box"
    }
    lindex $best 1
}
