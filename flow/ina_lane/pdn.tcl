# Lane partition power grid

set checkpoint $::env(RESULTS_DIR)/3_floorplan.odb
source flow/common/read_design.tcl

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 along the rows, joined by M5 straps that run to both edges
# and are the partition's supply pins, for the top to reach from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the SRAM supplies
# The SRAMs block M1 to M4 but for their own M4 supply pins, which the straps
# that pass over them on M5 reach by vias.
set macros [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    $master getName
}]]
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/4_pdn.odb
