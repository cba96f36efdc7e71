# Top floorplan

set checkpoint $::env(RESULTS_DIR)/2_scan.odb
source [file dirname [info script]]/../common/read_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Partition size and pins, from its abstract
set lane_master [$db findMaster ina_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set site [$tap_master getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set slice_layer [$tech findLayer M5]
set edge_layer [$tech findLayer M4]
set slice_pitch [$slice_layer getPitch]
set edge_pitch [$edge_layer getPitch]
if {$lane_width % $site_width || $lane_height % $row_height} {
    error "floorplan: ina_lane is [expr {$lane_width / double($dbu)}] x [expr {$lane_height / double($dbu)}] um, off the site and row grid"
}

# Find where a slice pin sits inside the partition
set slice_pin [$lane_master findMTerm {in_slice[0]}]
set slice_box [[lindex [[lindex [$slice_pin getMPins] 0] getGeometry] 0] getBox]
set slice_x [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]

# Smallest x at or after a given x that puts a copy's slice pins on the M5 tracks.
# A copy mirrored about y (MY) has its pins at x + width - pin, so it needs its own step.
# Copies of one orientation also keep one phase of the M5 strap pattern, so that one set of
# strap columns clears the slice pins of all of them.
set strap_step [expr {round($::env(M5_STRAP_PITCH) * $dbu) / 2}]
proc aligned_x {x orient} {
    global site_width slice_pitch lane_width slice_x strap_step first_left
    set x [expr {(($x + $site_width - 1) / $site_width) * $site_width}]
    while {1} {
        set pin [expr {$orient eq "MY" ? $x + $lane_width - $slice_x : $x + $slice_x}]
        set in_phase [expr {![info exists first_left($orient)] || ($x - $first_left($orient)) % $strap_step == 0}]
        if {($pin - $slice_x) % $slice_pitch == 0 && $in_phase} {
            if {![info exists first_left($orient)]} {
                set first_left($orient) $x
            }
            return $x
        }
        incr x $site_width
    }
}

# Row of partitions and the spine, west to east
# The strips below and above the partitions hold the port buffers and their pin escapes. Their
# height is a whole number of rows that also keeps the partitions' M4 edge pins on track.
set channel [expr {round($::env(CHANNEL_WIDTH) * $dbu)}]
set strip [expr {$::env(STRIP_ROWS) * $row_height}]
if {$strip % $edge_pitch} {
    error "floorplan: a strip of $::env(STRIP_ROWS) rows puts the partitions' M4 pins off track"
}

# Spine width
# The gap between the inner partitions, the spine and its two channels, holds all of the top's
# own cells at the set utilization over the core height. The spine is never narrower than the set
# minimum, and its width is a whole number of 0.432 um steps.
set spine_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr spine_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set core_height [expr {$lane_height + 2 * $strip - 2 * $row_height}]
set needed_gap [expr {$spine_area / ($::env(SPINE_UTILIZATION) / 100.0) / $core_height}]
set width_step [expr {round(0.432 * $dbu)}]
set spine_width [expr {max(round($::env(SPINE_WIDTH) * $dbu), round($needed_gap) - 2 * $channel)}]
set spine_width [expr {(($spine_width + $width_step - 1) / $width_step) * $width_step}]

# Keep a spine width that is already fixed, such as the drop-in speed grade's
if {[info exists ::env(SPINE_FIXED_WIDTH)]} {
    set spine_width [expr {round($::env(SPINE_FIXED_WIDTH) * $dbu)}]
}
set order {u_lane0 MY u_lane1 R0 u_lane2 MY u_lane3 R0 spine {} u_lane4 MY u_lane5 R0 u_lane6 MY u_lane7 R0}
set x 0
set places {}
foreach {name orient} $order {
    if {$name eq "spine"} {
        set spine_left $x
        set spine_right [expr {$x + $spine_width}]
        set x [expr {$spine_right + $channel}]
        continue
    }
    set left [aligned_x $x $orient]
    set left_of($name) $left
    lappend places $name $orient $left
    set x [expr {$left + $lane_width + $channel}]
}
set die_width [expr {$left + $lane_width}]
set die_height [expr {$lane_height + 2 * $strip}]

# Die and rows
# The core stops one row short of the south and north edges, so that the outermost rails stay
# inside the die.
set die_um [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set core_um [list 0 [expr {$row_height / double($dbu)}] [expr {$die_width / double($dbu)}] [expr {($die_height - $row_height) / double($dbu)}]]
initialize_floorplan -die_area $die_um -core_area $core_um -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions
foreach {name orient left} $places {
    place_macro -macro_name $name -location [list [expr {$left / double($dbu)}] [expr {$strip / double($dbu)}]] -orientation $orient
    set inst [$block findInst $name]
    set location [$inst getLocation]
    if {[lindex $location 0] != $left || [lindex $location 1] != $strip} {
        error "floorplan: $name went to $location, not to $left $strip"
    }
    $inst setPlacementStatus FIRM
}

# Channel widths
set edges {}
foreach {name orient left} $places {
    lappend edges $left [expr {$left + $lane_width}]
}
set channels {}
foreach {east west} [lrange $edges 1 end-1] {
    lappend channels [expr {($west - $east) / double($dbu)}]
}
set spine_gap [lindex $channels 3]
set channels [lreplace $channels 3 3]

# Every partition pin must lie on a track of the top
set off_track 0
foreach {name orient left} $places {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set layer_name ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer_name [[$shape getTechLayer] getName]
            }
        }
        if {$layer_name ni {M4 M5}} {
            continue
        }
        set box [$iterm getBBox]
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        if {$layer_name eq "M5"} {
            set origin [lindex [$grid getGridPatternX 0] 0]
            set step [lindex [$grid getGridPatternX 0] 2]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set origin [lindex [$grid getGridPatternY 0] 0]
            set step [lindex [$grid getGridPatternY 0] 2]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {($centre - $origin) % $step} {
            incr off_track
        }
    }
}
if {$off_track} {
    error "floorplan: $off_track partition pins are off the top's tracks"
}

# Slice pins straight below and above the partitions' own pins
set placed_pins 0
foreach {name orient left} $places {
    foreach iterm [[$block findInst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(in|out)_slice\[} $pin -> way]} {
            continue
        }
        set net [$iterm getNet]
        set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $ports] != 1} {
            error "floorplan: $name/$pin does not meet exactly one port"
        }
        set box [$iterm getBBox]
        set x_um [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y_um [expr {$way eq "in" ? 0 : $die_height / double($dbu)}]
        place_pin -pin_name [[lindex $ports 0] getName] -layer M5 -location [list $x_um $y_um] -force_to_die_boundary
        incr placed_pins
    }
}

# Columns for the M5 supply straps
# The port buffers in the strips need M5 straps, and the slice pins escape on M5 there. VDD and
# VSS straps alternate every half strap pitch, so find the phase, on the M5 tracks, that keeps
# them farthest from every slice pin. The power grid stage reads it from the block.
set clearance [expr {round($::env(M5_STRAP_WIDTH) * $dbu) / 2 + $slice_pitch}]
set track_origin [lindex [[$block findTrackGrid $slice_layer] getGridPatternX 0] 0]
set pin_phases {}
foreach port [$block getBTerms] {
    if {[string match *_slice* [$port getName]]} {
        set box [$port getBBox]
        lappend pin_phases [expr {(([$box xMin] + [$box xMax]) / 2) % $strap_step}]
    }
}
set pin_phases [lsort -integer -unique $pin_phases]
proc distance {phase others} {
    global strap_step
    set nearest $strap_step
    foreach other $others {
        set gap [expr {abs($phase - $other) % $strap_step}]
        set nearest [expr {min($nearest, $gap, $strap_step - $gap)}]
    }
    return $nearest
}
set strap_phase -1
set best 0
for {set phase [expr {$track_origin % $slice_pitch}]} {$phase < $strap_step} {incr phase $slice_pitch} {
    set room [distance $phase $pin_phases]
    if {$room > $best} {
        set best $room
        set strap_phase $phase
    }
}
if {$best < $clearance} {
    error "floorplan: no M5 strap column clears the slice pins (best [expr {$best / double($dbu)}] um)"
}
odb::dbIntProperty_create $block m5_strap_phase $strap_phase

# Spine pins
# The clock takes the free track nearest the middle of the spine's south edge. The west side takes
# the header, the pipe reset, the test controls and the chains of the west partitions and the spine.
# The east side takes the register side and the chains of the east partitions. Every pin keeps
# clear of the M5 strap columns.
proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set west_pins [concat [bus scan_in 0 7] [bus scan_out 0 7] [bus in_hdr 0 23] in_hdr_valid in_hdr_ready pipe_rst_n \
    scan_en scan_mode [bus scan_in 16 20] [bus scan_out 16 20]]
set east_pins [concat fabric_clk fabric_rst_n ahb_hsel [bus ahb_haddr 0 11] [bus ahb_htrans 0 1] ahb_hwrite \
    [bus ahb_hsize 0 2] [bus ahb_hwdata 0 31] ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31] \
    [bus scan_in 8 15] [bus scan_out 8 15]]
set north_pins [list {out_disp[0]} out_disp_valid {out_disp[1]}]
set middle [expr {($spine_left + $spine_right) / 2}]
set free_tracks {}
for {set x [expr {$track_origin + (($spine_left - $track_origin) / $slice_pitch + 1) * $slice_pitch}]} {$x < $spine_right} {incr x $slice_pitch} {
    if {[distance [expr {$x % $strap_step}] [list $strap_phase]] >= $clearance} {
        lappend free_tracks $x
    }
}
set centre 0
foreach x $free_tracks {
    if {abs($x - $middle) < abs([lindex $free_tracks $centre] - $middle)} {
        set centre [lsearch $free_tracks $x]
    }
}
set pin_step 4
if {($centre - [llength $west_pins] * $pin_step < 0) || ($centre + [llength $east_pins] * $pin_step >= [llength $free_tracks])} {
    error "floorplan: the spine's south edge has too few free tracks for its pins"
}
proc spine_pin {name x y} {
    global dbu
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -force_to_die_boundary
}
spine_pin pipe_clk [lindex $free_tracks $centre] 0
set index $centre
foreach name [lreverse $west_pins] {
    incr index -$pin_step
    spine_pin $name [lindex $free_tracks $index] 0
}
set index $centre
foreach name $east_pins {
    incr index $pin_step
    spine_pin $name [lindex $free_tracks $index] 0
}
set index [expr {$centre - $pin_step}]
foreach name $north_pins {
    spine_pin $name [lindex $free_tracks $index] $die_height
    incr index $pin_step
}

# Every port must now have its place
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}

# Rows around the partitions and the stock taps
set halo $::env(MACRO_HALO)
set margin [expr {round($halo * $dbu) + 1}]
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master [$tap_master getName] -halo_width_x $halo -halo_width_y $halo

# Taps in every row that has none (flow/common/taps.tcl)
source [file dirname [info script]]/../common/taps.tcl
set channel_taps [tap_bare_rows [$tap_master getName] $::env(TAP_DISTANCE) channel_tap]

# Free room in the rows
# A cell placed by script goes to the row nearest a given height that has room for it, at the
# first free sites from the row's end on the given side.
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc place_near {inst x y direction} {
    global block occupied site_width dbu
    set width [[$inst getMaster] getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
        }
    }
    foreach pair [lsort -integer -index 0 $rows] {
        set row [lindex $pair 1]
        set box [$row getBBox]
        set row_y [$box yMin]
        set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        set left [expr {$direction > 0 ? [$box xMin] : [$box xMax] - $width}]
        while {$left >= [$box xMin] && $left + $width <= [$box xMax]} {
            set free 1
            foreach span $spans {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                place_inst -name [$inst getName] -location [list [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]] \
                    -orientation [$row getOrient] -status FIXED
                dict lappend occupied $row_y [list $left [expr {$left + $width}]]
                return
            }
            incr left [expr {$direction * $site_width}]
        }
    }
    error "floorplan: no room for [$inst getName] near $x $y"
}

# Clock gates of the partitions, beside their clock pins
# Each pair channel holds the gates of its two partitions at the H-tree's branch point. A gate
# sits against its partition at the height of the partition's clock pin, with its enable
# register next to it.
proc find_cell {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}
set gates {}
foreach {name orient left} $places {
    regexp {\d+$} $name lane
    set gate [find_cell "u_spine.u_gate_lane$lane.u_gate.*"]
    set enable [find_cell "u_spine.u_gate_lane$lane.enable_q*"]
    set clock_box [[[$block findInst $name] findITerm pipe_clk] getBBox]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set direction [expr {$orient eq "MY" ? 1 : -1}]
    set x [expr {$orient eq "MY" ? $left + $lane_width + $margin : $left - $margin}]
    place_near $gate $x $clock_y $direction
    place_near $enable $x [expr {$clock_y + $row_height}] $direction
    lappend gates [format "%s gate %s at %.3f %.3f" $name [$gate getName] {*}[lmap value [$gate getLocation] {expr {$value / double($dbu)}}]]
}

# Control registers of the partitions
# Each partition's ctl_ pins are driven straight from its own copies of the spine's control
# registers. Place them, with the inverter behind an inverting flop output, at the spine's edge
# facing that partition and at the height of its control pins, and fix them. Left to the placer,
# they go out to the partitions and the header inputs that load them miss the cycle, and a lone
# inverter ends up driving the long wire.

# The register behind a net, and the cells between, through the inverter that an inverting
# flop output may need
proc driving_cells {net} {
    set cells {}
    for {set step 0} {$step < 3} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} {
            return [lreverse $cells]
        }
        set inputs [lmap pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set pin
        }]
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}
set control_registers 0
foreach {name orient left} $places {
    set lane [$block findInst $name]
    set west_side [expr {$left < $spine_left}]
    set x [expr {$west_side ? $left_of(u_lane3) + $lane_width + $margin : $left_of(u_lane4) - $margin}]
    foreach iterm [$lane getITerms] {
        if {![string match ctl_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set cells [driving_cells [$iterm getNet]]
        if {![llength $cells]} {
            error "floorplan: $name/[[$iterm getMTerm] getName] is not driven by a register"
        }
        set pin_box [$iterm getBBox]
        foreach cell $cells {
            place_near $cell $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [expr {$west_side ? 1 : -1}]
        }
        incr control_registers
    }
}

# Floorplan summary
set summary [open $reports/3_floorplan_summary.txt w]
puts $summary [format "die               %.3f x %.3f um" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
puts $summary [format "partition         %.3f x %.3f um" [expr {$lane_width / double($dbu)}] [expr {$lane_height / double($dbu)}]]
puts $summary [format "strips            %.3f um" [expr {$strip / double($dbu)}]]
puts $summary [format "spine             %.3f um wide in a gap of %.3f um, %.1f um2 of cells" [expr {$spine_width / double($dbu)}] $spine_gap [expr {$spine_area / double($dbu) / $dbu}]]
puts $summary "channels          [join [lmap width $channels {format %.3f $width}] { }] um"
puts $summary "partitions        [join [lmap {name orient left} $places {format {%s %s %.3f} $name $orient [expr {$left / double($dbu)}]}] {, }]"
puts $summary "control registers $control_registers, at the spine's edges"
puts $summary "slice pins        $placed_pins"
puts $summary [format "M5 strap phase    %.3f um, %.3f um from the nearest slice pin" [expr {$strap_phase / double($dbu)}] [expr {$best / double($dbu)}]]
puts $summary "channel taps      $channel_taps"
puts $summary [join $gates \n]
close $summary
puts [read [open $reports/3_floorplan_summary.txt]]

write_db $::env(RESULTS_DIR)/3_floorplan.odb
