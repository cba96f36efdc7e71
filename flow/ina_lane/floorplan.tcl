# Lane partition floorplan

set checkpoint $::env(RESULTS_DIR)/2_scan.odb
source flow/common/read_design.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}
proc to_dbu {value} {
    expr {round($value * $::dbu)}
}
proc snap_down {value grid} {
    expr {($value / $grid) * $grid}
}
proc snap_up {value grid} {
    expr {(($value + $grid - 1) / $grid) * $grid}
}
proc common_grid {a b} {
    set product [expr {$a * $b}]
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    expr {$product / $a}
}

# Measure the netlist
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } else {
        set cell_master $master
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set sram_area [expr {[llength $srams] * [um $sram_width] * [um $sram_height]}]

# Read the grids in database units
set site [$cell_master getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set width_grid [to_dbu 0.432]
set m4_pitch [[$tech findLayer M4] getPitch]

# Size the partition
# Four columns, each a logic strip of the set width, a keep-out on both sides of
# its SRAM stack, and the SRAM itself. That fixes the width, rounded up to the
# 0.432 um grid. The core's height then brings cells and SRAMs to the starting
# utilization, rounded up to an even number of rows, and one more row at the
# south and north edges keeps the edge rails and their vias inside the partition.
#   width  = 4 x (10 + 2 x 0.54 + 8.36) = 77.76 um (180 x 0.432)
#   core   = (cell area + SRAM area) / utilization / width
#   height = core + 2 x 0.27 um
# Strips under 14 um get no stock taps beside the SRAMs; the taps of those rows
# are placed by script below.
set columns 4
set strip_min [to_dbu $::env(STRIP_WIDTH)]
set halo [expr {2 * $row_height}]
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set width [snap_up [expr {$columns * ($strip_min + 2 * $halo + $sram_width)}] $width_grid]
set core_height [snap_up [to_dbu [expr {($cell_area + $sram_area) / $utilization / [um $width]}]] \
    [expr {2 * $row_height}]]

# Keep an outline that is already fixed, such as the drop-in speed grade's
if {[info exists ::env(CORE_ROWS)]} {
    set core_height [expr {$::env(CORE_ROWS) * $row_height}]
}
set height [expr {$core_height + 2 * $row_height}]
puts [format "floorplan: cells %.1f um2, %d SRAMs %.1f um2, %.0f%% over the core" \
    $cell_area [llength $srams] $sram_area $::env(UTILIZATION)]
puts [format "floorplan: partition %.3f x %.3f um (%d x 0.432, %d rows and 2 edge rows), utilization %.1f%%" \
    [um $width] [um $height] [expr {$width / $width_grid}] [expr {$core_height / $row_height}] \
    [expr {100.0 * ($cell_area + $sram_area) / ([um $width] * [um $core_height])}]]

initialize_floorplan -die_area [list 0 0 [um $width] [um $height]] \
    -core_area [list 0 [um $row_height] [um $width] [um [expr {$height - $row_height}]]] \
    -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Map a 32-bit fold lane to its column
set fold_lanes $::env(FOLD_LANES)
proc lane_column {lane} {
    expr {$lane * $::columns / $::fold_lanes}
}

# Stack each column's SRAMs on the east side of its strip
# An SRAM serves the fold pair that its instance name numbers. Its west edge and
# pins face the strip. The stack sits in the middle of the height, on a grid that
# both the rows and the M4 pin tracks divide.
set column_width [expr {$width / $columns}]
set stack_grid [common_grid $row_height $m4_pitch]
set stacks {}
foreach sram $srams {
    if {![regexp {\[(\d+)\\?\]} [$sram getName] -> pair]} {
        error "floorplan: no fold pair number in [$sram getName]"
    }
    dict lappend stacks [lane_column [expr {2 * $pair}]] [list $pair $sram]
}
dict for {column members} $stacks {
    set members [lsort -integer -index 0 $members]
    set x [snap_down [expr {($column + 1) * $column_width - $sram_width}] $site_width]
    set y [snap_down [expr {($height - [llength $members] * $sram_height) / 2}] $stack_grid]
    foreach member $members {
        lassign $member pair sram
        place_macro -macro_name [$sram getName] -location [list [um $x] [um $y]] -orientation R0 -exact
        $sram setPlacementStatus FIRM
        puts [format "floorplan: pair %d SRAM at (%.3f, %.3f)" $pair [um $x] [um $y]]
        set y [expr {$y + $sram_height}]
    }
}

# Place the slice pins
# Each bit's input on the south edge and its output on the north edge share one
# M5 track inside the bit's column. The tracks are spread evenly over the column
# and keep clear of the supply straps, which also run on M5 to both edges.
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set strap_pitch [to_dbu $::env(STRAP_PITCH)]
set strap_start [expr {[to_dbu $::env(STRAP_OFFSET)] - [$m5 getPitch]}]
set strap_end [expr {[to_dbu $::env(STRAP_OFFSET)] + 2 * [to_dbu $::env(STRAP_WIDTH)] \
    + [to_dbu $::env(STRAP_SPACING)] + [$m5 getPitch]}]
proc clear_of_straps {x} {
    set phase [expr {$x % $::strap_pitch}]
    expr {$phase < $::strap_start || $phase > $::strap_end}
}

set bits {}
foreach port [get_ports in_slice*] {
    regexp {\[(\d+)\]} [get_name $port] -> bit
    dict lappend bits [lane_column [expr {$bit / 32}]] $bit
}
dict for {column members} $bits {
    set low [expr {$column * $column_width + [$m5 getPitch]}]
    set high [expr {($column + 1) * $column_width - [$m5 getPitch]}]
    set free [lmap x $m5_tracks {
        if {$x >= $low && $x <= $high && [clear_of_straps $x]} { set x } else continue
    }]
    set members [lsort -integer $members]
    set count [llength $members]
    if {[llength $free] < 2 * $count} {
        error "floorplan: column $column has [llength $free] free M5 tracks for $count bits"
    }
    set index 0
    foreach bit $members {
        set x [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
        place_pin -pin_name "in_slice\[$bit\]" -layer M5 -location [list [um $x] 0] -force_to_die_boundary
        place_pin -pin_name "out_slice\[$bit\]" -layer M5 -location [list [um $x] [um $height]] -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: column %d takes bits %d to %d on M5 from x %.3f to %.3f" $column \
        [lindex $members 0] [lindex $members end] [um [lindex $free 0]] [um [lindex $free end]]]
}

# Place the west pins
# Clock, control and scan pins sit on M4 around the middle of the west edge, the
# clock in the middle, six tracks apart.
set west [lsort -dictionary [lmap port [get_ports *] {
    set name [get_name $port]
    if {[string match *_slice* $name] || $name eq "pipe_clk"} continue
    set name
}]]
set half [expr {[llength $west] / 2}]
set west [concat [lrange $west 0 [expr {$half - 1}]] pipe_clk [lrange $west $half end]]
set step [expr {6 * $m4_pitch}]
set y [snap_down [expr {$height / 2 - $half * $step}] $m4_pitch]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 [um $y]] -force_to_die_boundary
    set y [expr {$y + $step}]
}
puts "floorplan: [llength $west] pins on the west edge"

# Insert taps and end caps, with rows kept clear of the SRAMs
# The stock insertion leaves bare any row piece under 14 um beside a macro, so such a piece
# of a strip gets its taps from flow/common/taps.tcl. At 10 um strips the end caps already
# tap every strip row, and the script adds none.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [um $halo] -halo_width_y [um $halo]
source [file dirname [info script]]/../common/taps.tcl
set strip_taps [tap_bare_rows TAPCELL_ASAP7_75t_R 25 strip_tap]
puts "floorplan: $strip_taps taps placed in strip rows"

# Check the strip rows
# A row piece may lose up to two sites to the SRAM's off-grid width and the
# site grid.
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_width [expr {[$box xMax] - [$box xMin]}]
    if {$row_width < $strip_min - 2 * $site_width} {
        error [format "floorplan: row %s is %.3f um wide, under the strip's %.3f um" [$row getName] [um $row_width] [um $strip_min]]
    }
}
puts [format "floorplan: %d rows, none under %.3f um" [llength [$block getRows]] [um $strip_min]]

write_db $::env(RESULTS_DIR)/3_floorplan.odb
