# Top clock tree

set checkpoint $::env(RESULTS_DIR)/5_1_stitch.odb
source [file dirname [info script]]/../common/read_corners.tcl
source [file dirname [info script]]/../common/read_design.tcl
source [file dirname [info script]]/clock_nodes.tcl
source [file dirname [info script]]/../common/repair.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]

# Find the partitions west to east, and the spine between them
set partitions [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] $inst
}]
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set widest 0
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set gap [expr {[[[lindex $partitions $index] getBBox] xMin] - [[[lindex $partitions $index-1] getBBox] xMax]}]
    if {$gap > $widest} {
        set widest $gap
        set split $index
    }
}
set west [lrange $partitions 0 $split-1]
set east [lrange $partitions $split end]
if {[llength $west] != 4 || [llength $east] != 4} {
    error "cts: the spine has [llength $west] partitions to the west and [llength $east] to the east, not four each"
}
set spine_west [[[lindex $west end] getBBox] xMax]
set spine_east [[[lindex $east 0] getBBox] xMin]

# Put the tree's nodes in the channels
# The H-tree runs at the height of the partitions' clock pins. Its side nodes sit in the channels
# between the second and third partition of each side, the branch ends in the pair channels and
# the arm repeaters in the inner pair channels, so every root-to-gate path has the same wire.
proc channel_middle {west_inst east_inst} {
    expr {([[$west_inst getBBox] xMax] + [[$east_inst getBBox] xMin]) / 2}
}
set pin_heights {}
foreach partition $partitions {
    set box [[$partition findITerm pipe_clk] getBBox]
    lappend pin_heights [expr {([$box yMin] + [$box yMax]) / 2}]
}
set tree_y [expr {round([tcl::mathop::+ {*}$pin_heights] / double([llength $pin_heights]))}]
set pair_x [list \
    [channel_middle [lindex $west 0] [lindex $west 1]] [channel_middle [lindex $west 2] [lindex $west 3]] \
    [channel_middle [lindex $east 0] [lindex $east 1]] [channel_middle [lindex $east 2] [lindex $east 3]]]
set side_west_x [channel_middle [lindex $west 1] [lindex $west 2]]
set side_east_x [channel_middle [lindex $east 1] [lindex $east 2]]
set centre_x [expr {($side_west_x + $side_east_x) / 2}]

# Sort the loads of the pipe clock
# The partition gates take the branch ends. Registers far from the spine, such as the gates'
# enable and channel registers, take delayed leaves off the nearest node, and the rest go to
# the spine's tap.
set clock_port [$block findBTerm pipe_clk]
set clock_net [$clock_port getNet]
set reach [expr {round($::env(SPINE_CLOCK_REACH) * $dbu)}]
set gates {}
foreach partition $partitions {
    set driver [[[$partition findITerm pipe_clk] getNet] getFirstOutput]
    set gate [$driver getInst]
    set gate_clock [lindex [lmap iterm [$gate getITerms] {
        if {[$iterm getNet] ne $clock_net} continue
        set iterm
    }] 0]
    if {$gate_clock eq ""} {
        error "cts: [$partition getName] is not clocked through a gate on pipe_clk"
    }
    dict set gates [$gate getName] [list $partition $gate_clock]
}
set far_sinks {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $gates [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $spine_west - $reach || $x > $spine_east + $reach} {
        lappend far_sinks $iterm
    } else {
        lappend spine_sinks $iterm
    }
}
puts [format "cts: %d partition gates, %d far registers, %d loads at the spine" \
    [dict size $gates] [llength $far_sinks] [llength $spine_sinks]]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}

# Run the trunk from the clock pin to the spine's centre
set htree_buffer $::env(HTREE_BUFFER)
set port_box [$clock_port getBBox]
set root [add_buffer htree_root $htree_buffer [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMax] $clock_net]
set trunk [output_net $root]

# Run the arms east and west, repeated at the spine's edges and in the inner pair channels
set edge_offset [expr {round($::env(HTREE_EDGE_OFFSET) * $dbu)}]
set arm_west [add_buffer htree_arm_west $htree_buffer $centre_x $tree_y $trunk]
set arm_east [add_buffer htree_arm_east $htree_buffer $centre_x $tree_y $trunk]
set edge_west [add_buffer htree_edge_west $htree_buffer [expr {$spine_west + $edge_offset}] $tree_y [output_net $arm_west]]
set edge_east [add_buffer htree_edge_east $htree_buffer [expr {$spine_east - $edge_offset}] $tree_y [output_net $arm_east]]
set inner_west [add_buffer htree_inner_west $htree_buffer [lindex $pair_x 1] $tree_y [output_net $edge_west]]
set inner_east [add_buffer htree_inner_east $htree_buffer [lindex $pair_x 2] $tree_y [output_net $edge_east]]

# Branch from the side nodes to the pair channels
set branches {}
set ends {}
foreach pair {0 1 2 3} inner [list $inner_west $inner_west $inner_east $inner_east] side_x [list $side_west_x $side_west_x $side_east_x $side_east_x] {
    set branch [add_buffer htree_branch_$pair $htree_buffer $side_x $tree_y [output_net $inner]]
    set end [add_buffer htree_end_$pair $htree_buffer [lindex $pair_x $pair] $tree_y [output_net $branch]]
    lappend branches $branch
    lappend ends $end
}

# Hang the gates on the branch ends, each with a driver for its partition's clock pin
# A gate of the smallest size cannot drive the partition's clock input with a sharp edge.
dict for {name entry} $gates {
    lassign $entry partition gate_clock
    set box [$partition getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [nearest_index $pair_x $x]
    $gate_clock connect [output_net [lindex $ends $nearest]]
    set pin [$partition findITerm pipe_clk]
    set gated [$pin getNet]
    set pin_box [$pin getBBox]
    $pin disconnect
    set driver [add_buffer htree_pin_[$partition getName] $::env(GATE_DRIVER) [$pin_box xMin] [$pin_box yMin] $gated]
    $pin connect [output_net $driver]
}

# Fold a copy of one root-to-pin path into the spine as its branch
# It has the cells and the wire lengths of the path from the centre to a partition pin, so that
# the spine's tap follows the partition pins at every corner. A buffer of about the gate's delay
# stands for the gate and is sized below.
set edge_x [expr {$spine_west + $edge_offset}]
set hops [list [expr {$centre_x - $edge_x}] [expr {$edge_x - [lindex $pair_x 1]}] \
    [expr {[lindex $pair_x 1] - $side_west_x}] [expr {$side_west_x - [lindex $pair_x 0]}]]
set inset [expr {round($::env(SPINE_BRANCH_INSET) * $dbu)}]
set core [$block getCoreArea]
set fold_box [list [expr {$spine_west + $inset}] [expr {[$core yMin] + $inset / 4}] \
    [expr {$spine_east - $inset}] [expr {[$core yMax] - $inset / 4}]]
set tap_place [sink_centre $spine_sinks]
set fold [fold_path [list $centre_x $tree_y] $hops $fold_box $tap_place]
set copy_net $trunk
foreach point [list [list $centre_x $tree_y] {*}[lrange $fold 0 end-1]] name {arm edge inner branch} {
    set copy [add_buffer spine_copy_$name $htree_buffer {*}$point $copy_net]
    set copy_net [output_net $copy]
    lappend copy_nets [$copy_net getName]
}
set spine_end [add_buffer spine_copy_end $htree_buffer {*}[lindex $fold end] $copy_net]
set spine_gate [add_buffer spine_copy_gate $::env(DELAY_BUFFER) {*}[lindex $fold end] [output_net $spine_end]]
set spine_tap [add_buffer spine_tap $::env(GATE_DRIVER) {*}[lindex $fold end] [output_net $spine_gate]]
set tap_net [output_net $spine_tap]
puts "cts: spine branch folded through [join [lmap point $fold {format (%.1f,%.1f) {*}[lmap value $point {expr {$value / double($dbu)}}]}] { }]"

# Root the spine's trees at the tap
# The tap feeds one root for the spine's free-running registers and one for each of the spine's
# own gates, so that each can be delayed to the partitions' registers on its own. All stand at
# the tap, which then drives a net as short as a partition pin's.
set spine_roots [list [add_buffer spine_free $::env(TAP_BUFFER) {*}[lindex $fold end] $tap_net]]
set gate_count 0
foreach iterm $spine_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [add_buffer spine_gated_[incr gate_count] $::env(LEAF_BUFFER) {*}[lindex $fold end] $tap_net]
        $iterm connect [output_net $root]
        lappend spine_roots $root
    } else {
        $iterm connect [output_net [lindex $spine_roots 0]]
    }
}

# Give the far registers leaves
# Each group hangs on the nearest branch end or side node, and delay is added below until the
# group is clocked with the partitions' own registers.
set attach_x [concat $pair_x [list $side_west_x $side_east_x]]
set attach_nets [concat [lmap end $ends {output_net $end}] [list [output_net $inner_west] [output_net $inner_east]]]
set groups {}
foreach iterm $far_sinks {
    set box [[$iterm getInst] getBBox]
    dict lappend groups [nearest_index $attach_x [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm
}
set leaves {}
dict for {index members} $groups {
    set node_x [lindex $attach_x $index]
    set leaf [add_buffer leaf_$index $::env(DELAY_BUFFER) $node_x $tree_y [lindex $attach_nets $index]]
    set drive [add_buffer leaf_${index}_drive $::env(LEAF_BUFFER) {*}[sink_centre $members] [output_net $leaf]]
    foreach iterm $members {
        $iterm connect [output_net $drive]
    }
    lappend leaves $leaf $node_x $members
}

# Keep the H-tree on its layers
# The trunk keeps to M7 and the arms and branches to M6 at twice the width and spacing, and the
# nets of one level are routed to one length.
create_ndr -name htree -width *2 -spacing *2
set_net_routing -layers $::env(TRUNK_LAYER) [$trunk getName]
assign_ndr -ndr htree -net [$trunk getName]
set levels [list [list $arm_west $arm_east] [list $edge_west $edge_east] [list $inner_west $inner_east] $branches]
foreach level $levels {
    set names [lmap buffer $level {[output_net $buffer] getName}]
    set_net_routing -layers $::env(HTREE_LAYER) -match_length $::env(HTREE_LENGTH_MATCH) {*}$names
    foreach name $names {
        assign_ndr -ndr htree -net $name
    }
}
set_net_routing -layers $::env(HTREE_LAYER)-$::env(TRUNK_LAYER) {*}$copy_nets
foreach name $copy_nets {
    assign_ndr -ndr htree -net $name
}
global_connect
detailed_placement
estimate_parasitics -placement

# Build the trees of the spine and of the register clock
# Only the spine's roots, the nets behind its gates and the register clock's port net get a tree.
# Without the list the tool buffers the H-tree again.
set tree_nets {}
foreach root $spine_roots {
    foreach iterm [[output_net $root] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend tree_nets [[output_net $inst] getName]
        }
    }
    lappend tree_nets [[output_net $root] getName]
}
foreach clock [all_clocks] {
    if {[get_name $clock] eq "pipe_clk"} {
        continue
    }
    foreach source [get_property $clock sources] {
        lappend tree_nets [[[$block findBTerm [get_name $source]] getNet] getName]
    }
}
puts "cts: trees on [join $tree_nets {, }]"
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
estimate_parasitics -placement

# Measure the partition pins and the partitions' own insertion at both corners
set pin_pins [lmap partition $partitions {format %s/pipe_clk [$partition getName]}]
set pin_targets [reach $pin_pins]
set pin_slew [tcl::mathfunc::max {*}[lmap pin $pin_pins {get_property [get_pins $pin] slew_max_rise}]]
set flop_targets {}
foreach target $pin_targets lib [list $::env(PARTITION_LIB) $::env(PARTITION_LIB_FF)] scene {ss ff} {
    set insertion [view_insertion $lib pipe_clk $pin_slew]
    lappend flop_targets [expr {$target + $insertion}]
    set arrivals [lmap pin $pin_pins {arrival $pin $scene}]
    puts [format "cts: %s partition pins at %.1f ps, %.1f ps apart, and their registers %.1f ps later" $scene \
        $target [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $insertion]
}

# Size the gate's stand-in so that the spine's tap meets the partition pins
lassign [lindex $fold end] tap_x tap_y
set tap_pin [iterm_name [output_iterm $spine_tap]]
set reached [choose_master $spine_gate [list $tap_pin] $pin_targets]
if {[lindex $pin_targets 0] - [lindex $reached 0] > $::env(TAP_TOLERANCE)} {
    set reached [match_delay $spine_gate [list $tap_pin] $pin_targets $::env(TAP_TOLERANCE) $tap_x $tap_y]
}
puts [format "cts: spine tap at %.1f ps, %.1f ps fast" {*}$reached]

# Match the leaves to the partitions' registers
foreach {leaf node_x members} $leaves {
    set pins [lmap iterm $members {iterm_name $iterm}]
    set reached [match_delay $leaf $pins $flop_targets $::env(LEAF_TOLERANCE) $node_x $tree_y]
    puts [format "cts: %s with %d registers at %.1f ps, %.1f ps fast" [$leaf getName] [llength $pins] {*}$reached]
}

# Delay the spine's registers to the partitions' registers
# A sample of each root's registers stands for all of them while delay is added in front of it.
foreach root $spine_roots {
    set registers [clock_registers [output_net $root]]
    set step [expr {max(1, [llength $registers] / $::env(MATCH_SAMPLE))}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend sample [lindex $registers $index]
    }
    set box [$root getBBox]
    set reached [match_delay $root $sample $flop_targets $::env(LEAF_TOLERANCE) [$box xMin] [$box yMin]]
    puts [format "cts: %s with %d registers at %.1f ps, %.1f ps fast" [$root getName] [llength $registers] {*}$reached]
}
detailed_placement
estimate_parasitics -placement

# Keep the tree as built
set kept {}
foreach inst [$block getInsts] {
    if {[regexp {^(htree|spine|leaf|delay)_} [$inst getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap name $kept {[output_net [$block findInst $name]] getName}]]

# Keep the scan inputs' port buffers
# Repair removed the buffer of scan_in[20], whose setup the functional constraints cut, and the
# port then met a flop with no buffer and no hold margin in shift mode.
set_dont_touch [get_cells scan_in_*_buf]

# Count the port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
# Longer wires and more area may go to the late paths, since the control wires to the outer
# partitions run some 300 um and the repair otherwise stops short of them.
set_opt_config -close_reachable 1 -wide_late_nets 1 -area_per_period $::env(AREA_PER_PERIOD)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Free the delay cells for hold repair alone
# The platform's *xp* bar also takes the HB delay cells, which give about twice
# a buffer's delay for their area. Every other step keeps the bar.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
remove_unloaded_buffers
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing at both corners
foreach scene {ss ff} {
    report_checks -path_delay max -scene $scene -group_path_count 10 -format full -fields {slew cap fanout} \
        > $reports/5_cts_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 -format full > $reports/5_cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_limits.rpt
set summary [open $reports/5_cts_summary.txt w]
foreach scene {ss ff} {
    puts $summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
set added {}
foreach inst [$block getInsts] {
    foreach {kind pattern} {"H-tree" {^htree_} "spine branch and roots" {^spine_} "leaves" {^leaf_} "delay cells" {^delay_} "tree buffers" {^clkbuf|^clkload} "hold buffers" {^hold}} {
        if {[regexp $pattern [$inst getName]]} {
            dict incr added $kind
        }
    }
}
dict for {kind count} $added {
    puts $summary [format "%-22s %d cells" $kind $count]
}
close $summary
puts [read [open $reports/5_cts_summary.txt]]

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
write_verilog $::env(RESULTS_DIR)/5_cts.v
