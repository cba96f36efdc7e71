# Scan chain stitching

set checkpoint $::env(RESULTS_DIR)/5_place.odb
source [file dirname [info script]]/read_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Look up cells, places and nets
proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "stitch: no $name in the libraries"
    }
    return $found
}
set latch_master [master DLLx1_ASAP7_75t_R]
set gate_master [master AND2x2_ASAP7_75t_R]
set buffer_master [master BUFx2_ASAP7_75t_R]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_center {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "stitch: no port $name"
    }
    set box [$port getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc place_at {inst xy} {
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
}
proc net_of {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Find the chains' ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
        error "stitch: scan_in\[$chains\] has no scan_out\[$chains\]"
    }
    incr chains
}
if {$chains == 0} {
    error "stitch: the design has no scan_in ports"
}

# Group the chains by clock
# SCAN_GROUPS pairs each clock port with the chains that its flops fill. Chains
# that it leaves out pass through hardened partitions and are wired already.
# Without it, every chain takes flops of any clock.
if {[info exists ::env(SCAN_GROUPS)]} {
    set groups $::env(SCAN_GROUPS)
} else {
    set all_chains {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend all_chains $chain
    }
    set groups [list * $all_chains]
}
set stitched_chains {}
dict for {clock group_chains} $groups {
    foreach chain $group_chains {
        if {$chain < 0 || $chain >= $chains || $chain in $stitched_chains} {
            error "stitch: chain $chain of clock $clock is not a free scan port"
        }
        lappend stitched_chains $chain
    }
}

# Trace a flop's clock pin back through buffers and clock gates to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    error "stitch: the clock of [$inst getName] reaches no input port"
}

# Collect the scan flops of each group
# A flop whose name matches SCAN_NOT_LAST (the first stage of a synchronizer)
# must not end a chain, because the lock-up latch would then sample it.
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set group_flops [dict create]
dict for {clock group_chains} $groups {
    dict set group_flops $clock {}
}
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [expr {[dict exists $groups *] ? "*" : [clock_port $inst]}]
    if {![dict exists $groups $clock]} {
        error "stitch: [$inst getName] is clocked by $clock, which has no chain"
    }
    dict lappend group_flops $clock [list {*}[center $inst] $inst]
    incr count
}
dict for {clock group_chains} $groups {
    set found [llength [dict get $group_flops $clock]]
    puts "stitch: $found scan flops on clock $clock for chains [join $group_chains {, }]"
    if {$found < [llength $group_chains]} {
        error "stitch: $found scan flops on clock $clock for [llength $group_chains] chains"
    }
}

# Cut each group's flops into one horizontal band a chain, by equal counts
# Each band is walked in passes about 20 rows high, east and back west, an even
# number of them, so that every chain starts and ends at the west edge where
# its ports are. The bands go to the group's chains in the order of their ports
# from south to north.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ports {}
set bands {}
dict for {clock group_chains} $groups {
    set flops [lsort -integer -index 1 [lsort -integer -index 0 [dict get $group_flops $clock]]]
    set total [llength $flops]
    set group_ports {}
    foreach chain $group_chains {
        lappend group_ports [list $chain [lindex [port_center "scan_in\[$chain\]"] 1]]
    }
    set group_ports [lsort -integer -index 1 $group_ports]
    set group_count [llength $group_chains]
    for {set index 0} {$index < $group_count} {incr index} {
        set first [expr {$index * $total / $group_count}]
        set last [expr {($index + 1) * $total / $group_count - 1}]
        set band [lrange $flops $first $last]
        set height [expr {[lindex $band end 1] - [lindex $band 0 1]}]
        set passes [expr {2 * max(1, round(double($height) / (20 * $row_height)))}]
        set order {}
        for {set pass 0} {$pass < $passes} {incr pass} {
            set slice [lrange $band [expr {$pass * [llength $band] / $passes}] \
                [expr {($pass + 1) * [llength $band] / $passes - 1}]]
            set direction [expr {$pass % 2 ? "-decreasing" : "-increasing"}]
            lappend order {*}[lmap flop [lsort -integer -index 0 $direction $slice] { lindex $flop 2 }]
        }
        lappend bands $order
        lappend ports [list {*}[lindex $group_ports $index] $clock]
    }
}

# Keep a synchronizer's first stage off the end of a chain
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
for {set index 0} {$index < [llength $bands]} {incr index} {
    set order [lindex $bands $index]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [matches_any [[lindex $order $end] getName] $not_last]} {
        incr end -1
    }
    if {$end < 0} {
        error "stitch: every flop of band $index matches SCAN_NOT_LAST"
    }
    lset bands $index [concat [lreplace $order $end $end] [list [lindex $order $end]]]
}

# Find the enable that the scan outputs are gated with
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "stitch: the design has no connected scan_en port"
}
set enable_net [$enable_port getNet]

# Buffer the enable for the output gates
set enable_buffer [odb::dbInst_create $block $buffer_master scan_out_enable_buf]
[$enable_buffer findITerm A] connect $enable_net
set gate_enable [odb::dbNet_create $block scan_out_enable]
[$enable_buffer findITerm Y] connect $gate_enable
set xy [port_center scan_en]
place_at $enable_buffer [list [expr {[lindex $xy 0] + 2 * $dbu}] [lindex $xy 1]]

# Stitch each chain
# The scan flops have only QN, so each link inverts the shifted bit, and the
# functional D pins stay as they are. The last flop feeds a lock-up latch that
# is transparent while the clock is low, so the bit leaves the partition half a
# cycle after its edge and the next chain's first flop has that much hold in
# hand. The scan output is gated with the shift enable. It then stays low in
# functional mode, as the RTL has it, and no functional path starts at the
# latch, which opens in the middle of the cycle.
foreach entry $ports order $bands {
    lassign $entry chain

    # Buffer the scan input
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_${chain}_buf]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$in_buffer findITerm Y] connect $previous
    set xy [port_center "scan_in\[$chain\]"]
    place_at $in_buffer [list [expr {[lindex $xy 0] + 2 * $dbu}] [lindex $xy 1]]

    # Link the flops
    foreach flop $order {
        set scan_in [$flop findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [net_of $flop QN "scan_link_[$flop getId]"]
    }

    # Add the lock-up latch beside the last flop
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set held [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $held
    place_at $latch [center $last]

    # Gate the latch onto the output's port buffer
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set out_buffer {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    set tied [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    set gated [odb::dbNet_create $block scan_out_${chain}_gated]
    [$out_buffer findITerm A] connect $gated
    set gate [odb::dbInst_create $block $gate_master scan_out_${chain}_gate]
    [$gate findITerm A] connect $held
    [$gate findITerm B] connect $gate_enable
    [$gate findITerm Y] connect $gated
    place_at $gate [center $out_buffer]

    # Remove the tie cell that held the output low, once nothing else reads it
    if {$tied ne "NULL"} {
        set readers 0
        set tie {}
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers == 0} {
            if {$tie ne ""} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
}

# Legalize the new cells
detailed_placement
check_placement

# Trace each chain from its input port to its output port
proc chain_load {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI" \
                || [string match scan_* [[$iterm getInst] getName]])} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "stitch: net [$net getName] feeds [llength $found] chain pins"
    }
    return [lindex $found 0]
}
set stitched {}
set counts [dict create]
foreach entry $ports {
    lassign $entry chain position clock
    set inst [[chain_load [[$block findBTerm "scan_in\[$chain\]"] getNet]] getInst]
    set from [center $inst]
    set net [[$inst findITerm Y] getNet]
    set flops_seen 0
    set length 0
    while {1} {
        set inst [[chain_load $net] getInst]
        set to [center $inst]
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set from $to
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell]} {
            if {[dict exists $stitched [$inst getName]]} {
                error "stitch: [$inst getName] is on two chains"
            }
            dict set stitched [$inst getName] $chain
            incr flops_seen
            set net [[$inst findITerm QN] getNet]
        } elseif {[string match DLL* $cell]} {
            set net [[$inst findITerm Q] getNet]
        } else {
            break
        }
    }
    set out_net [[$inst findITerm Y] getNet]
    set out_buffer [[lindex [lmap iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst]
    if {[[[$out_buffer findITerm Y] getNet] getName] ne [[[$block findBTerm "scan_out\[$chain\]"] getNet] getName]} {
        error "stitch: chain $chain does not reach scan_out\[$chain\]"
    }
    dict lappend counts $clock $flops_seen
    puts [format "stitch: chain %d has %d flops and %.0f um of links" $chain $flops_seen [expr {double($length) / $dbu}]]
}
if {[dict size $stitched] != $count} {
    error "stitch: [dict size $stitched] of $count scan flops are on a chain"
}
dict for {clock group_counts} $counts {
    set shortest [tcl::mathfunc::min {*}$group_counts]
    set longest [tcl::mathfunc::max {*}$group_counts]
    if {$longest - $shortest > 1} {
        error "stitch: the chains of clock $clock hold $shortest to $longest flops"
    }
    puts "stitch: [llength $group_counts] chains of $shortest to $longest flops on clock $clock"
}
puts "stitch: $count flops on [llength $ports] chains"

# Report the shift enable's tree
set enable_loads 0
set widest 0
foreach net [$block getNets] {
    set loads [llength [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "SE"} { set iterm } else continue }]]
    if {$loads} {
        incr enable_loads $loads
        set widest [expr {max($widest, $loads)}]
    }
}
puts "stitch: scan_en reaches $enable_loads SE pins, at most $widest on one net"

write_db $::env(RESULTS_DIR)/5_1_stitch.odb
write_def $::env(RESULTS_DIR)/5_1_stitch.def
write_verilog $::env(RESULTS_DIR)/5_1_stitch.v
