# Clock arrival match

# Read the reference's arrivals
# Each line gives a clock, a corner, and the mean and latest register arrival in ps.
set reference {}
set file [open $::env(MATCH_REFERENCE)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [llength $line] == 0} {
        continue
    }
    lassign $line clock corner mean latest
    dict set reference $clock $corner [dict create mean $mean latest $latest]
}
close $file
foreach clock $::env(MATCH_CLOCKS) {
    foreach corner $::env(CORNERS) {
        if {![dict exists $reference $clock $corner]} {
            error "match: $::env(MATCH_REFERENCE) gives no $clock arrivals at $corner"
        }
    }
}

# Measure each clock's arrivals, and their miss against the reference
proc match_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        dict for {clock values} [clock_means $corner] {
            dict set figures $clock $corner $values
        }
    }
    return $figures
}
proc match_miss {figures clock {shift {}}} {
    global reference
    set miss 0.0
    foreach corner $::env(CORNERS) {
        set moved [expr {[llength $shift] ? [dict get $shift $corner] : 0.0}]
        foreach figure {mean latest} {
            set difference [expr {[dict get $figures $clock $corner $figure] + $moved - [dict get $reference $clock $corner $figure]}]
            set miss [expr {max($miss, abs($difference))}]
        }
    }
    return $miss
}
proc match_report {label figures} {
    global reference
    foreach clock $::env(MATCH_CLOCKS) {
        foreach corner $::env(CORNERS) {
            puts [format "match: %s %s %s mean %.1f ps (reference %.1f), latest %.1f ps (reference %.1f)" \
                $label $clock $corner [dict get $figures $clock $corner mean] [dict get $reference $clock $corner mean] \
                [dict get $figures $clock $corner latest] [dict get $reference $clock $corner latest]]
        }
    }
}

proc input_of {inst} {
    lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0
}
proc output_of {inst} {
    lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0
}

# Mean arrival of a sample of a clock's registers at each corner
proc sample_arrival {sample} {
    set arrivals {}
    foreach corner $::env(CORNERS) {
        set sum 0.0
        foreach pin $sample {
            set sum [expr {$sum + [clock_arrival $pin $corner]}]
        }
        dict set arrivals $corner [expr {$sum / [llength $sample]}]
    }
    return $arrivals
}

# Every combination of one option from each list
proc combinations {option_lists} {
    if {![llength $option_lists]} {
        return [list {}]
    }
    set result {}
    foreach rest [combinations [lrange $option_lists 1 end]] {
        foreach option [lindex $option_lists 0] {
            lappend result [concat [list $option] $rest]
        }
    }
    return $result
}

# Give a buffer a size, or the size it was built with
proc size_buffer {inst master original} {
    if {$master eq "as_built"} {
        set master $original
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Try the sizes of a chain and of the branch below it, and keep the best trial so far
# Each buffer of the chain takes a size of its own, and the branch's buffers one size for all or
# the sizes they were built with. A trial's shift of the sampled registers stands for every
# register's, since the chain carries them all.
proc try_sizes {clock chain sample start trial} {
    global match_routed best branch branch_originals
    set options [lmap inst $chain { set ::env(MATCH_SIZES) }]
    if {[llength $branch]} {
        lappend options [concat as_built $::env(MATCH_SIZES)]
    }
    foreach sizes [combinations $options] {
        foreach inst $chain master $sizes {
            if {$inst ne ""} {
                size_buffer $inst $master {}
            }
        }
        if {[llength $branch]} {
            foreach inst $branch original $branch_originals {
                size_buffer $inst [lindex $sizes [llength $chain]] $original
            }
        }
        set arrival [sample_arrival $sample]
        set shift [dict map {corner value} $arrival { expr {$value - [dict get $start $corner]} }]
        set miss [match_miss $match_routed $clock $shift]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $sizes $trial $shift]
        }
    }
}

# Extract the routed wires and time them
# The timer takes extracted wires only as they are read back from a file.
proc match_extract {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Measure the routed trees
match_extract 6_match_routed
set match_routed [match_figures]
match_report routed $match_routed
# Match in rounds, each from the wires that the last one routed
# A resized buffer moves as it is legalized and its nets are routed again, which the trials
# cannot foresee, so a clock still over the tolerance is matched once more.
set match_first $match_routed
set report_lines {}
for {set round 1} {$round <= $::env(MATCH_ROUNDS)} {incr round} {
    set to_match [lmap clock $::env(MATCH_CLOCKS) {
        if {[match_miss $match_routed $clock] > $::env(MATCH_TOLERANCE)} { set clock } else continue
    }]
    if {![llength $to_match]} {
        break
    }
    global_route -start_incremental
    set changed {}

    foreach clock $to_match {
        # Find the root's chain
        # The buffers from the clock port down to the first branch carry every register of the clock,
        # so their delay moves all its arrivals alike.
        set port_net [[$block findBTerm $clock] getNet]
        set chain {}
        set net $port_net
        while {[llength $chain] < 3} {
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            lappend chain $inst
            set net [[output_of $inst] getNet]
            if {[llength [$net getBTerms]]} {
                break
            }
        }
        if {![llength $chain]} {
            error "match: $clock reaches no buffer of its own"
        }
        puts "match: $clock root chain [join [lmap inst $chain { $inst getName }] {, }]"

        # Find the branch below the chain, whose buffers share every register of the clock between them
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set branch [lmap iterm $loads { $iterm getInst }]
        if {[llength $branch] > $::env(MATCH_BRANCH_LIMIT) || [llength [$net getBTerms]]} {
            set branch {}
        }
        foreach inst $branch {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                set branch {}
                break
            }
        }
        puts "match: $clock branch of [llength $branch] buffers below the chain"

        # Free the chain and the branch for the trials
        # A buffer that the tree's script keeps dont_touch is so again once its size is chosen.
        set kept_touch [lmap inst $chain { $inst isDoNotTouch }]
        set branch_touch [lmap inst $branch { $inst isDoNotTouch }]
        set branch_originals [lmap inst $branch { [$inst getMaster] getName }]
        foreach inst [concat $chain $branch] {
            $inst setDoNotTouch 0
        }

        # Sample the clock's registers
        set pins [clock_register_pins $clock]
        set sample {}
        set step [expr {max(1, [llength $pins] / 32)}]
        for {set index 0} {$index < [llength $pins]} {incr index $step} {
            lappend sample [lindex $pins $index]
        }
        set start [sample_arrival $sample]
        set originals [lmap inst $chain { [$inst getMaster] getName }]
        set best {}

        # Try the chain as it is
        try_sizes $clock $chain $sample $start {}

        # Try the chain with one of its later buffers taken out
        # A tree builder may add a level of a single buffer, whose delay the reference does not have.
        for {set index 1} {$index < [llength $chain]} {incr index} {
            set skipped [lindex $chain $index]
            set input_net [[input_of $skipped] getNet]
            set output_net [[output_of $skipped] getNet]
            set loads [lmap iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input_net
            }
            try_sizes $clock [lreplace $chain $index $index] $sample $start [list skip $index]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output_net
            }
        }

        # Try a delay cell between the port and the chain
        set root [lindex $chain 0]
        set root_input [input_of $root]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(MATCH_DELAY_CELLS) 0]] ${clock}_match_delay]
        set box [$root getBBox]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        set delay_net [odb::dbNet_create $block ${clock}_match_delayed]
        $root_input disconnect
        [input_of $delay] connect $port_net
        [output_of $delay] connect $delay_net
        $root_input connect $delay_net
        foreach master $::env(MATCH_DELAY_CELLS) {
            $delay swapMaster [[ord::get_db] findMaster $master]
            try_sizes $clock $chain $sample $start [list delay $master]
        }
        lassign $best miss sizes trial shift

        # Keep the best trial
        if {[lindex $trial 0] eq "delay"} {
            $delay swapMaster [[ord::get_db] findMaster [lindex $trial 1]]
            lappend changed $delay
            set kept $chain
        } else {
            $root_input disconnect
            [input_of $delay] disconnect
            [output_of $delay] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            $root_input connect $port_net
            set kept $chain
            if {[lindex $trial 0] eq "skip"} {
                set skipped [lindex $chain [lindex $trial 1]]
                set input_net [[input_of $skipped] getNet]
                set output_net [[output_of $skipped] getNet]
                foreach iterm [lmap iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] {
                    $iterm disconnect
                    $iterm connect $input_net
                }
                if {[$input_net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$input_net getWire]
                }
                odb::dbInst_destroy $skipped
                odb::dbNet_destroy $output_net
                set kept [lreplace $chain [lindex $trial 1] [lindex $trial 1]]
                set originals [lreplace $originals [lindex $trial 1] [lindex $trial 1]]
                set kept_touch [lreplace $kept_touch [lindex $trial 1] [lindex $trial 1]]
            }
        }
        foreach inst $kept master [lrange $sizes 0 [llength $kept]-1] original $originals {
            $inst swapMaster [[ord::get_db] findMaster $master]
            if {$master ne $original} {
                lappend changed $inst
            }
        }
        if {[llength $branch]} {
            foreach inst $branch original $branch_originals {
                size_buffer $inst [lindex $sizes [llength $kept]] $original
                if {[[$inst getMaster] getName] ne $original} {
                    lappend changed $inst
                }
            }
        }
        foreach inst [concat $kept $branch] touch [concat $kept_touch $branch_touch] {
            $inst setDoNotTouch $touch
        }
        set choice [expr {[llength $trial] ? [join $trial] : "chain as built"}]
        puts [format "match: %s %s, sizes %s, predicted shift %s, predicted miss %.1f ps" $clock $choice [join $sizes {, }] \
            [join [dict values [dict map {corner value} $shift { format "%+.1f ps at %s" $value $corner }]] {, }] $miss]
        lappend report_lines [format "# round %d, %s root chain %s: %s, sizes %s" $round $clock [join [lmap inst $chain { $inst getName }] {, }] \
            $choice [join $sizes {, }]]
    }

    # Legalize the changed cells with every other cell locked, and route their nets again
    # A fixed cell, such as the H-tree's root by the clock pin, is freed for this, since a larger
    # size can overlap its neighbour where it stands.
    if {[llength $changed]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set freed {}
        foreach inst $changed {
            set status [$inst getPlacementStatus]
            if {$status ne "PLACED"} {
                $inst setPlacementStatus PLACED
                lappend freed $inst $status
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach {inst status} $freed {
            $inst setPlacementStatus $status
        }
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    if {[llength $changed]} {
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -or_seed $::env(ROUTE_SEED) -output_drc $reports/6_route_drc.rpt -verbose 1
    }

    # Measure the round's trees, unless no trial came closer than the trees as built
    if {![llength $changed]} {
        puts "match: round $round changes no cell"
        break
    }
    match_extract 6_match_round$round
    set match_routed [match_figures]
    match_report "round $round" $match_routed
}
set match_final $match_routed
match_report matched $match_final

# Write the figures before and after, and the choices of each round
set report [open $reports/6_match.txt w]
puts $report "# clock corner figure reference routed matched (ps)"
foreach clock $::env(MATCH_CLOCKS) {
    foreach corner $::env(CORNERS) {
        foreach figure {mean latest} {
            puts $report [format "%s %s %s %.1f %.1f %.1f" $clock $corner $figure [dict get $reference $clock $corner $figure] \
                [dict get $match_first $clock $corner $figure] [dict get $match_final $clock $corner $figure]]
        }
    }
    puts [format "match: %s miss %.1f ps routed, %.1f ps matched" $clock [match_miss $match_first $clock] [match_miss $match_final $clock]]
}
puts $report [join $report_lines \n]
close $report
