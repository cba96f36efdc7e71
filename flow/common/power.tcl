# Power of the routed engine from simulated activity

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Link the top with its routed partitions
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(DESIGN)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the parasitics of the top and of each partition copy
read_spef $::env(TOP_SPEF)
foreach partition $::env(PARTITIONS) {
    read_spef -path $partition $::env(LANE_SPEF)
}

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)

# Write the sections that the check reads
proc heading {report name {value ""}} {
    set handle [open $report a]
    puts $handle "=== $name"
    if {$value ne ""} {
        puts $handle $value
    }
    close $handle
}

set report $::env(POWER_REPORT)
set cells [get_cells -hierarchical -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name != ina_lane"]
set spine [get_cells -hierarchical -filter "full_name !~ u_lane* && ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name != ina_lane"]
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_CELL)"]
close [open $report w]

heading $report cells [llength $cells]
heading $report spine_cells [llength $spine]
heading $report annotation
report_activity_annotation >> $report
heading $report parasitics
report_parasitic_annotation >> $report

# Count the unannotated drivers that drive nothing, such as the open outputs of spare gates,
# which the router extracts nothing for
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set open_drivers 0
foreach line [split $unannotated \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name] || ![llength [get_pins -quiet $name]]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2 && ![llength [get_ports -quiet -of_objects $net]]} {
        incr open_drivers
    }
}
heading $report open_drivers $open_drivers
heading $report groups
report_power -format json -digits 4 >> $report
heading $report srams
report_power -instances $srams -format json -digits 4 >> $report
heading $report spine
report_power -instances $spine -digits 4 >> $report
heading $report end

# Keep the readable tables and the cells of highest power beside it
report_power -digits 3 > $::env(POWER_TABLES)
report_power -highest_power_instances 25 -digits 3 >> $::env(POWER_TABLES)
