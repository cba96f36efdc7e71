# Abstract and timing views of a partition

set checkpoint $::env(VIEWS_CHECKPOINT)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# Copy the constraints without the port drivers
# The timing model would count the clock port's driver into every arc, so the
# views come from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set copy [open $views/$::env(DESIGN).sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
set ::env(SDC_FILE) $views/$::env(DESIGN).sdc

source [file dirname [info script]]/read_design.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Time the placed layout on estimated wires and an ideal clock, or the routed
# one on extracted wires and its tree
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $views/$::env(DESIGN)_$::env(CORNER).spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Free the shift enable, which the functional constraints hold low, so that
    # the model keeps the arcs of the enable and of the scan outputs
    unset_case_analysis [get_ports scan_en]
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$corner.lib
puts "views: timing model for the $corner corner in $views/$::env(DESIGN)_$corner.lib"

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    puts "views: abstract in $::env(ABSTRACT_LEF)"
}
