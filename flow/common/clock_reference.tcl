# Clock arrivals of a reference build

set checkpoint $::env(REFERENCE_DB)
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/figures.tcl

# Time the routed trees on their extracted wires, as the arrival match does
# The timer takes extracted wires only as they are read back from a file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REFERENCE_FILE).spef
read_spef $::env(REFERENCE_FILE).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the mean and the latest register arrival of each clock and corner
set out [open $::env(REFERENCE_FILE) w]
puts $out "# clock corner mean_ps latest_ps of $::env(REFERENCE_DB)"
foreach corner $::env(CORNERS) {
    dict for {clock figures} [clock_means $corner] {
        puts $out [format "%s %s %.3f %.3f" $clock $corner [dict get $figures mean] [dict get $figures latest]]
        puts [format "reference: %s %s mean %.1f ps, latest %.1f ps over %d registers" $clock $corner \
            [dict get $figures mean] [dict get $figures latest] [dict get $figures registers]]
    }
}
close $out
