# Timing of the routed layout at one corner

set checkpoint $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNER)
define_corners $corner
source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/figures.tcl

set reports $::env(REPORTS_DIR)
set prefix $reports/6_final_$corner

# Extract the routed wires
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Time the ports from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report paths, limits and the tree
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full -fields {slew cap fanout} > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
report_clock_skew > ${prefix}_skew.rpt

set inputs [lmap port [get_ports {in_slice* ctl_* scan_in*}] { get_full_name $port }]
set outputs [lmap port [get_ports {out_slice* scan_out*}] { get_full_name $port }]
set port_pins [port_registers $inputs $outputs]
set figures [clock_figures $corner $port_pins]
set registers [all_registers -clock_pins]
set internal_setup [get_property [lindex [find_timing_paths -path_delay max -from $registers -to [all_registers -data_pins] -group_path_count 1] 0] slack]
set internal_hold [get_property [lindex [find_timing_paths -path_delay min -from $registers -to [all_registers -data_pins] -group_path_count 1] 0] slack]
set limits [open ${prefix}_limits.rpt]
set limit_faults [regexp -all -line {\(VIOLATED\)} [read $limits]]
close $limits

set summary [open ${prefix}_summary.txt w]
puts $summary [format "%s setup WNS      %.1f ps" $corner [worst_slack -max]]
puts $summary [format "%s setup TNS      %.1f ps" $corner [total_negative_slack -max]]
puts $summary [format "%s setup WNS      %.1f ps between registers" $corner $internal_setup]
puts $summary [format "%s hold WNS       %.1f ps" $corner [worst_slack -min]]
puts $summary [format "%s hold TNS       %.1f ps" $corner [total_negative_slack -min]]
puts $summary [format "%s hold WNS       %.1f ps between registers" $corner $internal_hold]
puts $summary [format "%s insertion      %.1f ps" $corner [dict get $figures mean]]
puts $summary [format "%s skew           %.1f ps" $corner [dict get $figures skew]]
puts $summary [format "%s port offset    %.1f ps at %d port registers" $corner \
    [dict get $figures port_offset] [llength $port_pins]]
puts $summary [format "%s SRAM offset    %+.1f ps" $corner [dict get $figures macro_offset]]
puts $summary [format "%s limit faults   %d" $corner $limit_faults]
close $summary

# Hold the port registers near the mean arrival, as the top level's budgets assume
set period [get_property [lindex [all_clocks] 0] period]
set bound [expr {max($::env(PORT_OFFSET_SHARE) * $period, $::env(PORT_OFFSET_LEAST))}]
if {[dict get $figures port_offset] > $bound} {
    error [format "report: %s is %.1f ps from the mean arrival at %s, over %.1f ps" \
        [dict get $figures port_worst] [dict get $figures port_offset] $corner $bound]
}
