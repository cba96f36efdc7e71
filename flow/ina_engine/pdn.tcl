# Top power grid

set checkpoint $::env(RESULTS_DIR)/3_floorplan.odb
source [file dirname [info script]]/../common/read_design.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 reach M5 straps, whose columns the floorplan chose clear of the slice pins,
# with VDD and VSS alternating every half pitch. Sparse M6 and M7 straps tie them to the M8 and
# M9 mesh, which carries the supply and holds the top's supply pins.
set strap_phase [[odb::dbIntProperty_find $block m5_strap_phase] getValue]
set m5_width $::env(M5_STRAP_WIDTH)
set m5_step [expr {$::env(M5_STRAP_PITCH) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_step - $m5_width}] \
    -pitch $::env(M5_STRAP_PITCH) -offset [expr {$strap_phase / double($dbu)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {5.4 - 0.288}] -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.8 - 0.544}] -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {5.4 - 2.0}] -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {5.4 - 2.0}] -pitch 10.8 -offset 2.7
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
# Each partition's supply pins are M5 straps, which the M6 straps cross.
set halo $::env(MACRO_HALO)
define_pdn_grid -name partitions -macro -cells ina_lane -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/4_pdn.odb
