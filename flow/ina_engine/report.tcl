# Timing of the routed top at one corner

set checkpoint $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNER)
define_corners $corner
source [file dirname [info script]]/../common/read_design.tcl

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

# Report paths and limits
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {slew cap fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock -fields {slew cap fanout} > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
set limits [open ${prefix}_limits.rpt]
set limit_faults [regexp -all -line {\(VIOLATED\)} [read $limits]]
close $limits

set summary [open ${prefix}_summary.txt w]
puts $summary [format "%s setup WNS      %.1f ps" $corner [worst_slack -max]]
puts $summary [format "%s setup TNS      %.1f ps" $corner [total_negative_slack -max]]
puts $summary [format "%s hold WNS       %.1f ps" $corner [worst_slack -min]]
puts $summary [format "%s hold TNS       %.1f ps" $corner [total_negative_slack -min]]
puts $summary [format "%s limit faults   %d" $corner $limit_faults]
close $summary
