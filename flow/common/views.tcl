# Abstract and timing views of a placed partition

set checkpoint $::env(RESULTS_DIR)/5_place.odb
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
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$corner.lib
puts "views: timing model for the $corner corner in $views/$::env(DESIGN)_$corner.lib"

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    puts "views: abstract in $::env(ABSTRACT_LEF)"
}
