# ECO 1: the patched cones on release 1.0's routed top

set checkpoint $::env(START_DB)
source [file dirname [info script]]/../common/read_corners.tcl
source [file dirname [info script]]/../common/read_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "eco1: no cell $name in the libraries"
    }
    return $found
}

# Names in the database escape the brackets of a bus bit
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [db_name $name]]
    }
    return $net
}

# Tell whether a net has wires or vias above the ECO's top layer
set eco_top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
proc wired_high {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $::eco_top_level} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Let the global router follow every change from here
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental

# Note the start's cells, their places and the pins of its nets
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}

# List the start's cells that a step moved, fill aside
proc moved_cells {step} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [$inst getLocation]} {
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                continue
            }
            lappend moved "$name [$inst getPlacementStatus]"
        }
    }
    puts "eco1: [llength $moved] cells of the start moved by $step [lrange $moved 0 9]"
    return $moved
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
}

# Index the start's registers by their name without the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$_\w+_$} [string map {\\ {}} [$inst getName]] {}] $inst
    }
}

# Note the gates that the start already leaves without load
proc dead_gates {} {
    set dead {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        set outputs [signal_outputs $inst]
        if {![llength $outputs]} {
            continue
        }
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && [loads $net] > 0} {
                set used 1
            }
        }
        if {!$used} {
            lappend dead $inst
        }
    }
    return $dead
}
set dead_at_start [lmap inst [dead_gates] {$inst getName}]
puts "eco1: [llength $dead_at_start] gates without load in the start, left as they are"

# Read the edit list
set edits [open $::env(ECO_EDITS)]
set edit_lines [split [read $edits] \n]
close $edits

# Find the net that a source of the new logic names
# A register's output net is shared, and a port's is taken behind its port buffer, where the
# start's own logic reads it.
set new_nets [dict create]
set new_registers [dict create]
set neighbour_of [dict create]
set tie_nets [dict create]
proc source_net {reference} {
    global block new_nets new_registers registers tie_nets
    set kind [lindex [split $reference :] 0]
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        net {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block [db_name "eco1_net_$name"]]
            }
            return [dict get $new_nets $name]
        }
        reg {
            set pin [lindex [split $name /] end]
            set base [join [lrange [split $name /] 0 end-1] /]
            if {[dict exists $new_registers $base]} {
                return [[[dict get $new_registers $base] findITerm $pin] getNet]
            }
            if {![dict exists $registers $base]} {
                error "eco1: no register $base in the start"
            }
            set net [[[dict get $registers $base] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_q_[regsub -all {[^A-Za-z0-9_]} $base _]"]
                [[dict get $registers $base] findITerm $pin] connect $net
            }
            return $net
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL"} {
                error "eco1: no port $name"
            }
            set net [$port getNet]
            set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $sinks] == 1} {
                set sink [[lindex $sinks 0] getInst]
                if {[string match BUF* [[$sink getMaster] getName]]} {
                    set net [[lindex [signal_outputs $sink] 0] getNet]
                }
            }
            return $net
        }
        old {
            set net [find_net $name]
            if {$net eq "NULL"} {
                error "eco1: the new logic reads the start's net $name, which the routed top no longer holds"
            }
            return $net
        }
        tie {
            if {![dict exists $tie_nets $name]} {
                set cell [odb::dbInst_create $block [master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] eco1_tie$name]
                set net [odb::dbNet_create $block eco1_tie${name}_net]
                [$cell findITerm [expr {$name ? "H" : "L"}]] connect $net
                dict set tie_nets $name $net
            }
            return [dict get $tie_nets $name]
        }
        default {
            error "eco1: the new logic reads $reference, which this script does not connect"
        }
    }
}

# Add the new registers as scan flops, on their neighbour's clock leaf and scan enable
set added {}
foreach line $edit_lines {
    if {[lindex $line 0] ne "register"} {
        continue
    }
    lassign $line - base name synthesized neighbour
    set beside [dict get $registers $neighbour]
    set flop [odb::dbInst_create $block [$beside getMaster] [db_name $name]]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$beside findITerm $pin] getNet]
    }
    [$flop findITerm QN] connect [odb::dbNet_create $block "eco1_q_[regsub -all {[^A-Za-z0-9_]} $base _]"]
    dict set new_registers $base $flop
    dict set neighbour_of $base $beside
    dict set registers $base $flop
    lappend added $flop
    puts "eco1: register $name as [[$beside getMaster] getName], clocked beside $neighbour"
}

# Add the cells of the new cones
set cells [dict create]
foreach line $edit_lines {
    switch [lindex $line 0] {
        cell {
            lassign $line - name cell_master
            set inst [odb::dbInst_create $block [master $cell_master] [db_name "eco1_$name"]]
            dict set cells $name $inst
            lappend added $inst
        }
        connect {
            lassign $line - name pin reference
            [[dict get $cells $name] findITerm $pin] connect [source_net $reference]
        }
    }
}
puts "eco1: [llength $added] cells added, [dict size $new_registers] of them registers"

# Drive each changed register and output port from its new cone
set rewired {}
set touched [dict create]
set gates 0
foreach line $edit_lines {
    if {[lindex $line 0] ne "gate"} {
        continue
    }
    lassign $line - point function reference
    set name [string range $point 4 end]
    set base [join [lrange [split $name /] 0 end-1] /]
    set iterm [[dict get $registers $base] findITerm [lindex [split $name /] end]]
    set old [$iterm getNet]
    set gate [odb::dbInst_create $block [master [dict get {and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R} $function]] \
        [db_name "eco1_gate_$gates"]]
    set output [odb::dbNet_create $block [db_name "eco1_gate_${gates}_y"]]
    $iterm disconnect
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect [source_net $reference]
    [$gate findITerm Y] connect $output
    $iterm connect $output
    lappend added $gate
    lappend rewired $name
    dict set touched [$old getName] 1
    incr gates
}
puts "eco1: $gates changed registers keep their old logic behind one gate"

foreach line $edit_lines {
    if {[lindex $line 0] ne "drive"} {
        continue
    }
    lassign $line - point reference
    set net [source_net $reference]
    set kind [lindex [split $point :] 0]
    set name [string range $point [expr {[string length $kind] + 1}] end]
    switch $kind {
        reg {
            set pin [lindex [split $name /] end]
            set base [join [lrange [split $name /] 0 end-1] /]
            set iterm [[dict get $registers $base] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend rewired $name
                dict set touched [$old getName] 1
            }
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        port {
            # Keep the port buffer, and feed it from the new cone
            set port_net [[$block findBTerm $name] getNet]
            set driver {}
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                error "eco1: the port $name has no port buffer"
            }
            set iterm [$driver findITerm A]
            lappend rewired $name
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        default {
            error "eco1: the patch changes $point, which this script cannot drive"
        }
    }
}
puts "eco1: [llength $rewired] register and port inputs taken from the new cones"

# Remove the gates left without load, over and over
set removed {}
set removed_sites {}
set removed_upper {}
while 1 {
    set dead {}
    foreach inst [dead_gates] {
        if {[$inst getName] ni $dead_at_start} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        foreach iterm [signal_outputs $inst] {
            if {[$iterm getNet] ne "NULL" && [wired_high [$iterm getNet]]} {
                lappend removed_upper [[$iterm getNet] getName]
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        lappend removed_sites [center $inst]
        odb::dbInst_destroy $inst
    }
}
set dropped_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr dropped_nets
    }
}
puts "eco1: [llength $removed] gates left without load and removed, $dropped_nets nets dropped"

# Trace a spine chain from its scan input, through its buffers and delay cells
# A flop's output net also feeds its function, so the next scan input is searched through every
# buffer behind it, and there must be exactly one.
proc next_scan_input {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[lindex [signal_outputs $inst] 0] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        error "eco1: a scan net reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc chain_flops {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set flop [next_scan_input $net]] ne ""} {
        if {$flop in $flops} {
            error "eco1: chain $chain loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# Stitch each new register into the shortest chain of its clock
# It goes in ahead of the chain's flop nearest to it, never ahead of a synchronizer's stage,
# so the chain's end and its lock-up latch stay as they were.
set chain_members [dict create]
dict for {clock chains} $::env(SCAN_GROUPS) {
    foreach chain $chains {
        dict set chain_members $chain [chain_flops $chain]
        puts "eco1: chain $chain ($clock) holds [llength [dict get $chain_members $chain]] flops"
    }
}
set chain_report [open $reports/eco1_chains.txt w]
dict for {base flop} $new_registers {
    set neighbour [dict get $neighbour_of $base]
    set group {}
    dict for {chain members} $chain_members {
        if {$neighbour in $members} {
            dict for {clock chains} $::env(SCAN_GROUPS) {
                if {$chain in $chains} {
                    set group $chains
                }
            }
        }
    }
    if {![llength $group]} {
        error "eco1: [$neighbour getName] is on none of the spine's chains"
    }
    set shortest [lindex [lsort -integer -index 1 [lmap chain $group {list $chain [llength [dict get $chain_members $chain]]}]] 0 0]
    lassign [center $neighbour] x y
    set best {}
    foreach member [dict get $chain_members $shortest] {
        if {[string match $::env(SCAN_NOT_LAST) [$member getName]] || [string match *sync.stage* [$member getName]]} {
            continue
        }
        lassign [center $member] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $member]
        }
    }
    set next [lindex $best 1]
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $scan_net
    dict set touched [$scan_net getName] 1
    set members [dict get $chain_members $shortest]
    dict set chain_members $shortest [linsert $members [lsearch $members $next] $flop]
    puts $chain_report "[$flop getName] chain $shortest ahead of [$next getName]"
    puts "eco1: [$flop getName] stitched into chain $shortest ahead of [$next getName]"
}
dict for {chain members} $chain_members {
    puts $chain_report "chain $chain [llength $members] flops"
}
close $chain_report

# Every net on a new cell is routed again
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}

# Start each new cell at the middle of what it connects
# New registers start beside their neighbour. Each other cell moves to the mean of the nets
# that it connects, each net at the mean of its other pins, in a few rounds, so that chains of
# new cells settle between their ends. Nets of high fanout, such as the clear of every counter,
# do not pull.
set start [dict create]
set sites_x 0
set sites_y 0
foreach site $removed_sites {
    incr sites_x [lindex $site 0]
    incr sites_y [lindex $site 1]
}
set middle [list [expr {$sites_x / max(1, [llength $removed_sites])}] [expr {$sites_y / max(1, [llength $removed_sites])}]]
foreach inst $added {
    dict set start $inst $middle
}
dict for {base flop} $new_registers {
    dict set start $flop [center [dict get $neighbour_of $base]]
}
set registers_added [dict values $new_registers]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        if {$inst in $registers_added} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $::env(ECO_PULL_FANOUT)} {
                continue
            }
            set net_x 0
            set net_y 0
            set pins 0
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $start $other_inst]} {
                    lassign [dict get $start $other_inst] other_x other_y
                } else {
                    lassign [center $other_inst] other_x other_y
                }
                incr net_x $other_x
                incr net_y $other_y
                incr pins
            }
            if {$pins} {
                incr sum_x [expr {$net_x / $pins}]
                incr sum_y [expr {$net_y / $pins}]
                incr count
            }
        }
        if {$count} {
            dict set start $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Take out the fill around the new cells and the removed ones, and nowhere else
# The new cells go into the gaps that this and the removed cells leave. Fill elsewhere stays as
# it is, so the frozen check sees it unchanged.
set reach [expr {int($::env(ECO_FILL_REACH) * $dbu)}]
set bins [dict create]
foreach xy [concat [dict values $start] $removed_sites] {
    dict set bins "[expr {[lindex $xy 0] / $reach}] [expr {[lindex $xy 1] / $reach}]" 1
}
set fill_removed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [center $inst] x y
    set near 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $bins "[expr {$x / $reach + $dx}] [expr {$y / $reach + $dy}]"]} {
                set near 1
            }
        }
    }
    if {$near} {
        lappend fill_removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "eco1: [llength $fill_removed] filler cells taken out around the new cells"

# Place the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $start $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
dict for {inst xy} $start {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {[lindex $xy 0] - $width / 2}] [expr {[lindex $xy 1] - $height / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
if {[llength [moved_cells "the new cells' placement"]]} {
    error "eco1: the new cells' placement moved cells of the start"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Move each new load onto the nearest branch of its source's buffer tree
# The start's high-fanout nets, such as the synchronized resets, are buffered into trees. A new
# load on the root would slow every path through the tree, so it takes the branch whose driver
# lies nearest. Delay cells are not followed, since their branches run late.
proc buffer_branches {net} {
    set branches [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $::start $inst]} {
                set output [[lindex [signal_outputs $inst] 0] getNet]
                if {$output ne "NULL" && $output ni $branches} {
                    lappend branches $output
                    lappend queue $output
                }
            }
        }
    }
    return $branches
}
# A net wired above M5 in the start is taken only where no branch below serves, since each net
# that the patch touches is routed again below M6.
set moved_loads 0
set branch_cache [dict create]
dict for {inst xy} $start {
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {![dict exists $branch_cache $net]} {
            dict set branch_cache $net [buffer_branches $net]
        }
        set best $net
        set best_distance {}
        set branches [dict get $branch_cache $net]
        set low [lmap branch $branches {expr {[wired_high $branch] ? [continue] : $branch}}]
        if {[llength $low]} {
            set branches $low
        }
        foreach branch $branches {
            set driver {}
            foreach other [$branch getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                continue
            }
            lassign [center $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $branch
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched [$best getName] 1
            incr moved_loads
        }
    }
}
puts "eco1: $moved_loads new loads moved onto branches of their source's buffer tree"

# Measure how far each new cell landed from its start and from the nearest removed site
set moved 0.0
set from_site 0.0
dict for {inst xy} $start {
    lassign [center $inst] x y
    set moved [expr {$moved + (abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])) / double($dbu)}]
    set nearest {}
    foreach site $removed_sites {
        set distance [expr {(abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne ""} {
        set from_site [expr {$from_site + $nearest}]
    }
}
set count [expr {max(1, [dict size $start])}]
puts [format "eco1: new cells moved %.1f um on average from their start, %.1f um from the nearest removed cell" \
    [expr {$moved / $count}] [expr {$from_site / $count}]]

# List the changed nets that the start wired above M5, and those of removed gates
# Each is routed again below M6 or removed, so its upper wires go, and the frozen check lists it.
set upper [open $reports/eco1_upper_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [wired_high $net]} {
        puts $upper $name
    }
}
foreach name [lsort -unique $removed_upper] {
    puts $upper $name
}
close $upper

# Route the changed nets globally, below M6
# Every layer from M6 up is closed to the new routes, so the start's wires there stay as they
# are and the new wires keep to M2 to M5.
foreach layer $::env(ECO_CLOSED_LAYERS) {
    set_global_routing_layer_adjustment $layer 1.0
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Hold every cell and net that the patch left alone
# Repair may then only resize and buffer the new cells and the changed nets, and its buffers
# are placed with every other cell locked.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set open_cells [dict create]
foreach inst $added {
    dict set open_cells $inst 1
}
foreach inst [$block getInsts] {
    if {![dict exists $open_cells $inst] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

# Repair setup of the changed logic on the global routes
estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# The new cones come from synthesis unsized and unbuffered, so limits and setup are mended
# here. Hold is judged on the extracted wires after routing.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves {*}$::env(ECO_SETUP_REPAIR_OPTIONS)
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
# Put back any start cell that the repair shifted, and legalize the new cells around it
set moved [moved_cells "the repair"]
if {[llength $moved]} {
    foreach entry $moved {
        set inst [$block findInst [lindex $entry 0]]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation {*}[dict get $start_places [lindex $entry 0]]
        $inst setPlacementStatus $status
    }
    set relocked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend relocked $inst
        }
    }
    detailed_placement
    foreach inst $relocked {
        $inst setPlacementStatus PLACED
    }
    if {[llength [moved_cells "placement again"]]} {
        error "eco1: cells of the start still move"
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
set repaired [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco1: repair added $repaired cells"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Time the patched top on the global routes, the changed paths beside the occupancy read
estimate_parasitics -global_routing
set endpoints [get_pins -quiet [lmap base [dict keys $new_registers] {expr {"[[dict get $registers $base] getName]/D"}}]]
foreach line $edit_lines {
    if {[lindex $line 0] eq "drive" && [string match reg:* [lindex $line 1]]} {
        set point [string range [lindex $line 1] 4 end]
        set base [join [lrange [split $point /] 0 end-1] /]
        lappend endpoints {*}[get_pins -quiet "[[dict get $registers $base] getName]/D"]
    }
}
set table [open $reports/eco1_placed_timing.txt w]
foreach corner {ss ff} {
    puts $table [format "%s setup WNS, every path        %8.1f ps" $corner [worst_slack -max -scene $corner]]
    puts $table [format "%s hold WNS, every path         %8.1f ps" $corner [worst_slack -min -scene $corner]]
}
close $table
report_checks -path_delay max -to $endpoints -group_path_count 5 -format full_clock -scene ss > $reports/eco1_placed_changed_setup.rpt
report_checks -path_delay min -to $endpoints -group_path_count 5 -format full_clock -scene ff > $reports/eco1_placed_changed_hold.rpt
report_checks -path_delay max -through [get_pins -quiet {u_spine.u_occupancy.counter_q2*/D}] -scene ss > $reports/eco1_placed_occupancy.rpt
puts [read [open $reports/eco1_placed_timing.txt]]

# Write the lists of added and removed cells and of the nets to route again
set now [dict create]
set added_list {}
foreach inst [$block getInsts] {
    dict set now [$inst getName] 1
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added_list "[$inst getName] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
set removed_list {}
dict for {name cell_master} $start_cells {
    if {![dict exists $now $name]} {
        lappend removed_list "$name $cell_master"
    }
}
foreach {file entries} [list eco1_added.txt $added_list eco1_removed.txt $removed_list] {
    set list [open $reports/$file w]
    puts $list [join [lsort $entries] \n]
    close $list
}
set list [open $reports/eco1_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $list $name
    }
}
close $list

write_db $::env(RESULTS_DIR)/7_1_patch.odb
puts "eco1: [llength $added_list] cells added, [llength $removed_list] removed, [dict size $touched] nets to route"
