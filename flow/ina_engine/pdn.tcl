# Top power grid

if {![info exists grid_only]} {
    set checkpoint $::env(RESULTS_DIR)/3_floorplan.odb
    source [file dirname [info script]]/../common/read_design.tcl
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Landing rows
# M6 and M8 run in VSS and VDD pairs, one pair every landing pitch. The pairs are
# placed so that one of them straddles the partitions' mid-height, the point at
# which the top's drop analysis puts each partition's current, and the others
# follow at the pitch that the partition's own drop was derived for.
set lane_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ina_lane"} {
        set lane_box [$inst getBBox]
        break
    }
}
if {$lane_box eq ""} {
    error "pdn: no ina_lane in the block"
}
set middle [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]
set core_y [[$block getCoreArea] yMin]
set pitch [expr {round($::env(LANDING_PITCH) * $dbu)}]
proc pair_offset {width spacing} {
    global middle core_y pitch dbu
    set width [expr {round($width * $dbu)}]
    set spacing [expr {round($spacing * $dbu)}]
    set offset [expr {$middle - ($width + $spacing) / 2 - $core_y}]
    um [expr {(($offset % $pitch) + $pitch) % $pitch}]
}

# Standard cell grid
# Rails on M1 and M2 reach M5 straps, whose columns the floorplan chose clear of
# the slice pins, with VDD and VSS alternating every half pitch. M6 crosses the
# partitions' M5 pins, M7 ties M6 to the M8 and M9 mesh, which carries the
# supply and holds the top's supply pins.
set strap_phase [[odb::dbIntProperty_find $block m5_strap_phase] getValue]
set m5_width $::env(M5_STRAP_WIDTH)
set m5_step [expr {$::env(M5_STRAP_PITCH) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_step - $m5_width}] \
    -pitch $::env(M5_STRAP_PITCH) -offset [um $strap_phase]
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
    -pitch $::env(LANDING_PITCH) -offset [pair_offset $::env(M6_STRAP_WIDTH) $::env(M6_STRAP_SPACING)]
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing [expr {$::env(M7_STRAP_PITCH) / 2.0 - $::env(M7_STRAP_WIDTH)}] \
    -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
    -pitch $::env(M8_STRAP_PITCH) -offset [pair_offset $::env(M8_STRAP_WIDTH) $::env(M8_STRAP_SPACING)]
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing [expr {$::env(M9_STRAP_PITCH) / 2.0 - $::env(M9_STRAP_WIDTH)}] \
    -pitch $::env(M9_STRAP_PITCH) -offset $::env(M9_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, since the default arrays break the via spacing rule on M6 to M7.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts at 114 nm, since the default arrays between the wide M8 and M9 straps fail
# the layout's wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition's supply pins are M5 straps, which the M6 straps cross. Over the
# partitions M7 carries no signal across the slices, so it is a dense strap layer
# there.
set halo $::env(MACRO_HALO)
define_pdn_grid -name partitions -macro -cells ina_lane -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid partitions -layer M7 -width $::env(LANE_M7_STRAP_WIDTH) \
    -spacing [expr {$::env(LANE_M7_STRAP_PITCH) / 2.0 - $::env(LANE_M7_STRAP_WIDTH)}] \
    -pitch $::env(LANE_M7_STRAP_PITCH) -offset $::env(LANE_M7_STRAP_OFFSET)
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# Drop the single-row V6 arrays that overlap a full array
# Where an M7 strap of the strips crosses the outermost M6 pair, the grid gets a single row of
# V6 cuts at each edge of the M6 strap on top of the full array, which breaks the cut spacing.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set columns [dict create]
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} {
                dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $box
            }
        }
        set doomed {}
        dict for {x boxes} $columns {
            foreach box $boxes {
                foreach other $boxes {
                    if {$other ne $box && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]
                        && [$box yMax] - [$box yMin] < [$other yMax] - [$other yMin]} {
                        lappend doomed $box
                        break
                    }
                }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
        puts "pdn: $name loses [llength $doomed] V6 arrays inside a full array"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

# Check the landing pair at the partitions' mid-height
foreach name {VDD VSS} {
    set nearest ""
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
    }
    set limit [expr {round(($::env(M6_STRAP_WIDTH) + $::env(M6_STRAP_SPACING)) * $dbu)}]
    if {$nearest eq "" || $nearest > $limit} {
        error "pdn: no $name M6 strap within [um $limit] um of the partitions' mid-height"
    }
    puts [format "pdn: %s lands %.3f um from the partitions' mid-height" $name [um $nearest]]
}

if {![info exists grid_only]} {
    write_db $::env(RESULTS_DIR)/4_pdn.odb
}
