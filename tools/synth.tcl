# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

if {[llength $argv] != 1} {
    error "usage: gatesyn tools/synth.tcl TOP"
}
set top [lindex $argv 0]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting THREADS 4]

# Read the libraries, slow corner, the first sets the units and macros come last
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_lef -tech [setting TECH_LEF]
foreach lef [setting CELL_LEFS] {
    read_lef -library $lef
}

# Bar the kit's weak sizes, and every flop without an exact scan twin
# DFFHQx4 has a true output, while the scan flops have QN only, so a swap would
# need inverters. The layout flow swaps in the scan flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}
foreach pattern [setting SYNTH_DONT_USE] {
    set_dont_use $pattern
}

# Keep every register of the source under its own name and polarity
# The sign-off check of the netlist against the RTL pairs registers by name, so
# constant or equal copies (one per fold pair) must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top]
if {[setting SYNTH_LIBRARY_DIR] ne ""} {
    lappend options -library_dir [setting SYNTH_LIBRARY_DIR]
}
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]
link_design $top

# Constraints, whose port budgets read procedures from the sign-off installation
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# Build, by default at medium effort and a balanced goal
set build_options {}
if {[setting SYNTH_EFFORT] ne ""} {
    lappend build_options -effort [setting SYNTH_EFFORT]
}
if {[setting SYNTH_GOAL] ne ""} {
    lappend build_options -goal [setting SYNTH_GOAL]
}
synthesize {*}$build_options

# Reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_paths.txt
report_results

write_netlist $netlist
