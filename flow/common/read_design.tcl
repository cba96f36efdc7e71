# Libraries, design and constraints

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Read the netlist, or the checkpoint that the stage names
if {[info exists checkpoint]} {
    read_db $checkpoint
} else {
    read_verilog $netlist
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
