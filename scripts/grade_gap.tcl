# Timing of routed netlists against other constraints, with every failing endpoint sorted into
# a path class by its start and end (the plan, section Speed grade 1.75 GHz)
#
# LEVEL      lane, top or flat
# CORNER     ss or ff; DELAY max (setup) or min (hold)
# LIB_FILES  the corner's kit views, and for the top the partition's timing view
# NETLISTS   routed netlists, the partition's first; PARTITION_SPEF for each copy when flat
# TOP_SPEF   parasitics of the level (the top's when flat)
# SDC_FILE   constraints; GAP_DIR output folder

set level $::env(LEVEL)
set corner $::env(CORNER)
set delay $::env(DELAY)
set out $::env(GAP_DIR)
file mkdir $out

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
set design [expr {$level eq "lane" ? "ina_lane" : "ina_engine"}]
if {$level eq "flat"} {
    link_design -hier $design
} else {
    link_design $design
}
read_spef $::env(TOP_SPEF)
if {$level eq "flat"} {
    foreach cell [get_cells -filter "ref_name == ina_lane" *] {
        read_spef -path [get_full_name $cell] $::env(PARTITION_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Path classes, first match wins: name, start pattern, end pattern
set classes {
    ctl_partition   ctl_*                           *
    ctl_spine       *u_spine.*lane_*_q*             u_lane*/*
    fold_loop       *                               *u_pair.sum_q*
    header_copies   in_hdr*                         *
    occupancy_read  *read_slot_q1*                  *
    slot_command    *u_cmd_receive.*                *u_occupancy.*
    slot_command    *u_cmd_receive.*                *u_cmd_receive.*
    table_write     *u_occupancy.*_q2*              *u_occupancy.entry*
    disposition     *                               out_disp*
    reset           *u_pipe_reset.*                 *
    out_slice       *                               out_slice*
    in_slice        in_slice*                       *
    scan            scan_in*                        *
    scan            *                               scan_out*
}
proc path_class {start end} {
    foreach {name from to} $::classes {
        if {[string match $from $start] && [string match $to $end]} {
            return $name
        }
    }
    return other
}

# Every endpoint under the slack given (failing ones by default), its worst path
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {[info exists ::env(GAP_SLACK)] ? $::env(GAP_SLACK) : 0}] -sort_by_slack]
set file [open $out/endpoints.txt w]
set worst [dict create]
set count [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    puts $file [format "%8.1f %-15s %s -> %s" $slack $class $start $end]
    dict incr count $class
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack $start $end]
    }
}
close $file

# The worst path of each class in full
set file [open $out/classes.txt w]
puts $file [format "%-15s %8s %9s  %s" class endpoints worst_ps path]
dict for {class entry} $worst {
    lassign $entry slack start end
    puts $file [format "%-15s %8d %9.1f  %s -> %s" $class [dict get $count $class] $slack $start $end]
}
close $file
set file [open $out/paths.rpt w]
close $file
dict for {class entry} $worst {
    lassign $entry slack start end
    set file [open $out/paths.rpt a]
    puts $file "\n==== class $class: worst of [dict get $count $class] endpoints listed"
    close $file
    set from [get_pins -quiet $start]
    if {![llength $from]} { set from [get_ports $start] }
    set to [get_pins -quiet $end]
    if {![llength $to]} { set to [get_ports $end] }
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $out/paths.rpt
}
puts "gap $level $corner $delay: [llength $paths] endpoints listed, [dict size $worst] classes, in $out"
