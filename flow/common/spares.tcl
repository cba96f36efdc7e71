# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table_file $::env(SPARE_TABLE)
set spare_dir [file dirname $table_file]

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no $name in the libraries"
    }
    return $master
}
proc um {value} {
    expr {double($value) / $::dbu}
}
proc inst_center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Look up the cluster's cells
# Each gate is a role and its cell. The tie cell holds every gate input and the flops' D.
set tie_master [spare_master $::env(SPARE_TIE)]
set flop_master [spare_master $::env(SPARE_FLOP)]
set gates {}
foreach {role name} $::env(SPARE_GATES) {
    lappend gates $role [spare_master $name]
}
set flops_per_cluster $::env(SPARE_FLOPS)
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else continue
}] 0]

# Find the registers and the standard-cell area by query
# Macros such as the SRAMs count among the registers of the timer, but hold no spare's reach.
set registers {}
foreach name [lsort -unique [concat \
        [lmap cell [all_registers -cells] { get_full_name $cell }] \
        [lmap cell [get_cells -quiet -filter "ref_name =~ ICG*"] { get_full_name $cell }]]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: no instance $name in the database"
    }
    if {![[$inst getMaster] isBlock]} {
        lappend registers $name
    }
}
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d registers, standard cells %.1f um2" [llength $registers] $cell_area]

# Write the registers, rows and blocks for the grid
# A scan flop may lend its clock to a spare flop unless it is a synchronizer's first stage.
set placement_file $spare_dir/spares_placement.txt
set eligible_registers {}
set out [open $placement_file w]
foreach name $registers {
    set inst [$block findInst $name]
    set eligible [string match SDFH* [[$inst getMaster] getName]]
    foreach pattern $not_last {
        if {[string match $pattern $name]} {
            set eligible 0
        }
    }
    if {$eligible && [[$inst findITerm CLK] getNet] eq "NULL"} {
        set eligible 0
    }
    puts $out [format "register %.4f %.4f %s %d" {*}[inst_center $inst] $name $eligible]
    if {$eligible} {
        lappend eligible_registers $name
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out [format "row %.4f %.4f %.4f %.4f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set halo [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "block %.4f %.4f %.4f %.4f" [um [expr {[$box xMin] - $halo}]] [um [expr {[$box yMin] - $halo}]] \
            [um [expr {[$box xMax] + $halo}]] [um [expr {[$box yMax] + $halo}]]]
    }
}
close $out

# Split a cluster into two rows of about equal width
# The tie cell and the flops take the lower row, and each gate the row that is narrower so far.
set lower [list tie $tie_master]
for {set index 0} {$index < $flops_per_cluster} {incr index} {
    lappend lower flop$index $flop_master
}
set upper {}
proc row_width {cells} {
    set width 0
    foreach {role master} $cells {
        incr width [$master getWidth]
    }
    return $width
}
foreach {role master} $gates {
    if {[row_width $lower] <= [row_width $upper]} {
        lappend lower $role $master
    } else {
        lappend upper $role $master
    }
}
set cluster_width [expr {max([row_width $lower], [row_width $upper])}]

# Place the clusters on the staggered grid
set grid_file $spare_dir/spares_grid.txt
set grid_log [exec python3 [file dirname [info script]]/../../scripts/spare_grid.py $placement_file \
    --row-pitch $::env(SPARE_ROW_PITCH) --row-step $::env(SPARE_ROW_STEP) --reach $::env(SPARE_REACH) \
    --margin $::env(SPARE_MARGIN) --multiple $::env(SPARE_MULTIPLE) --width [um $cluster_width] --out $grid_file]
puts $grid_log
set places {}
set grid_in [open $grid_file]
while {[gets $grid_in line] >= 0} {
    if {[lindex $line 0] eq "cluster"} {
        lappend places [lrange $line 1 end]
    }
}
close $grid_in

# Find the row that holds a point and the site grid along it
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "spares: no row at ([um $x], [um $y])"
}
proc place_row {cells prefix center_x row_y} {
    set row [row_at $center_x $row_y]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($center_x - [row_width $cells] / 2 - [$box xMin]) / $site) * $site}]
    set placed {}
    foreach {role master} $cells {
        set inst [odb::dbInst_create $::block $master ${prefix}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        lappend placed $role $inst
    }
    return $placed
}

# Find the shift enable
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    error "spares: scan_en drives no net"
}

# Make a cluster and tie its inputs
# Every gate input and flop D reaches the tie cell by a wire of its own net, which a metal fix
# can cut. Outputs stay open. A spare flop shares the clock net of its nearest scan flop, and its
# scan input stays open until the chains are stitched. Repair keeps off the gates and the tie net,
# while the flops stay free, so that the tree builder can take them as sinks and their scan links
# can get hold buffers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc make_cluster {prefix x y neighbour} {
    global block lower upper row_height dbu tie_pin enable_net
    set center_x [expr {round($x * $dbu)}]
    set boundary [expr {round($y * $dbu)}]
    set cells [concat [place_row $lower $prefix $center_x [expr {$boundary - $row_height / 2}]] \
        [place_row $upper $prefix $center_x [expr {$boundary + $row_height / 2}]]]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [[dict get $cells tie] findITerm $tie_pin] connect $tie_net
    set clock_net [[[$block findInst $neighbour] findITerm CLK] getNet]
    dict for {role inst} $cells {
        if {$role eq "tie"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $enable_net }
                SI {}
                default { $iterm connect $tie_net }
            }
        }
        if {![string match flop* $role]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    set_dont_touch [get_nets ${prefix}_low]
    list $prefix $x $y [lmap {role inst} $cells { $inst getName }]
}

# Measure the placed clusters
# A cluster's centre is the middle of its cells' bounding box. Returns the centres and the worst
# register with its distance to the nearest centre.
proc measure_clusters {clusters} {
    global block registers
    set centers {}
    foreach cluster $clusters {
        set box [[$block findInst [lindex $cluster 3 0]] getBBox]
        set x_min [$box xMin]
        set y_min [$box yMin]
        set x_max [$box xMax]
        set y_max [$box yMax]
        foreach name [lindex $cluster 3] {
            set box [[$block findInst $name] getBBox]
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
        lappend centers [list [um [expr {($x_min + $x_max) / 2}]] [um [expr {($y_min + $y_max) / 2}]]]
    }
    set worst 0.0
    set worst_register {}
    foreach name $registers {
        lassign [inst_center [$block findInst $name]] x y
        set nearest inf
        foreach center $centers {
            set nearest [expr {min($nearest, abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register $name
        }
    }
    list $centers $worst $worst_register
}

# Make the clusters of the grid
set clusters {}
foreach place $places {
    lassign $place x y neighbour
    lappend clusters [make_cluster spare_[llength $clusters] $x $y $neighbour]
}

# Legalize the clusters, then add one at any register that legalization left near the limit
# The partition's count stays a multiple of its chains, so it gets no cluster here.
set rounds 0
while {1} {
    detailed_placement
    lassign [measure_clusters $clusters] centers worst worst_register
    puts [format "spares: %d clusters placed, worst reach %.3f um at %s" [llength $clusters] $worst $worst_register]
    if {$worst <= $::env(SPARE_REACH) - $::env(SPARE_KEEP) || $::env(SPARE_MULTIPLE) > 1 || $rounds >= 10} {
        break
    }
    set inst [$block findInst $worst_register]
    set box [$inst getBBox]
    set boundary [$box yMin]
    if {[catch {row_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$boundary - $row_height / 2}]}]} {
        set boundary [$box yMax]
    }
    lassign [inst_center $inst] x
    set neighbour $worst_register
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $eligible_registers $worst_register] < 0} {
        set neighbour [lindex [lsort -real -index 0 [lmap name $eligible_registers {
            lassign [inst_center [$block findInst $name]] rx ry
            list [expr {abs($rx - $x) + abs($ry - [um $boundary])}] $name
        }]] 0 1]
    }
    lappend clusters [make_cluster spare_[llength $clusters] $x [um $boundary] $neighbour]
    incr rounds
}

# Hold the clusters in place
foreach cluster $clusters {
    foreach name [lindex $cluster 3] {
        [$block findInst $name] setPlacementStatus FIRM
    }
}
set spare_area 0.0
set spare_cells 0
foreach cluster $clusters {
    foreach name [lindex $cluster 3] {
        set box [[$block findInst $name] getBBox]
        set spare_area [expr {$spare_area + [um [$box dx]] * [um [$box dy]]}]
        incr spare_cells
    }
}

# Write the spare table and its figures
set out [open $table_file w]
puts $out "# Spare clusters of [$block getName], written by the spare stage"
puts $out "# cluster  grid_x_um  grid_y_um  cells..."
foreach cluster $clusters {
    lassign $cluster prefix x y names
    puts $out [format "%s %.3f %.3f %s" $prefix $x $y [join $names]]
}
close $out
set out [open $spare_dir/spares_summary.txt w]
puts $out [format "clusters          %d" [llength $clusters]]
puts $out [format "spare cells       %d" $spare_cells]
puts $out [format "spare flops       %d" [expr {[llength $clusters] * $flops_per_cluster}]]
puts $out [format "grid clusters     %d, %d added by legalization" [llength $places] [expr {[llength $clusters] - [llength $places]}]]
puts $out [format "spare area        %.1f um2" $spare_area]
puts $out [format "function area     %.1f um2 at insertion" $cell_area]
puts $out [format "share             %.2f %% at insertion" [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]]
puts $out [format "worst reach       %.3f um at %s" $worst $worst_register]
close $out
puts [format "spares: %d clusters, %d cells, %.1f um2, worst reach %.3f um at %s" \
    [llength $clusters] $spare_cells $spare_area $worst $worst_register]
if {$worst > $::env(SPARE_REACH)} {
    error [format "spares: %s lies %.3f um from the nearest cluster, over %s um" $worst_register $worst $::env(SPARE_REACH)]
}
