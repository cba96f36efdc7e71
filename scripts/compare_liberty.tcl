# Port timing of the flat routed engine

set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out
set started [clock seconds]
proc say {text} {
    puts "liberty $::corner: [expr {[clock seconds] - $::started}] s: $text"
}

# Read one corner of the kit and the routed netlists
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set hierarchical [expr {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""}]
if {$hierarchical} {
    read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(DESIGN)

# Read the top's parasitics and the partition's for each copy
read_spef $::env(TOP_SPEF)
set partitions {}
if {$hierarchical} {
    set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
    if {![llength $partitions]} {
        error "liberty: $::env(TOP_NETLIST) holds no instance of $::env(PARTITION)"
    }
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
}
say "linked $::env(DESIGN) with [llength $partitions] partitions, parasitics read"

# Copy the views' constraints without their port budgets
# The timing model replaces every port budget by its own zero delay, so the copy keeps the
# clocks, uncertainty, derates, loads, case values and exceptions, and no driving cell.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set copy [open $out/constraints.sdc w]
set command ""
set dropped 0
foreach line $lines {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_driving_cell\M} $command]} {
        error "liberty: $::env(SDC_FILE) drives its ports, which the timing views must not"
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay)\M} $command]} {
        incr dropped
    } else {
        puts -nonewline $copy $command
    }
    set command ""
}
close $copy
if {[string trim $command] ne ""} {
    error "liberty: $::env(SDC_FILE) ends inside a command"
}
read_sdc $out/constraints.sdc
say "constraints read without $dropped port budgets"

# Time the built trees as the views do, with the shift enable free
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Leave uncertainty out, since a timing model holds none
set_clock_uncertainty 0 [all_clocks]

# Give each sampled port a zero budget against its clock
set inputs {}
set outputs {}
foreach entry $::env(SAMPLE) {
    lassign [split $entry :] name clock
    set port [get_ports -quiet $name]
    if {[llength $port] != 1 || ![llength [get_clocks -quiet $clock]]} {
        error "liberty: cannot find the port $name or the clock $clock"
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        lappend inputs $name $clock
    } else {
        set_output_delay 0 -clock $clock $port
        lappend outputs $name $clock
    }
}

# Find the worst path of a set, or none
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0
}

# Write one figure with the register or port at the far end of its path
proc record {file name clock check edge figure path} {
    if {![llength $path]} {
        puts $file [list $name $clock $check $edge none -]
        return
    }
    set far [expr {$check in {setup hold} ? "endpoint" : "startpoint"}]
    puts $file [list $name $clock $check $edge [format %.2f $figure] \
        [get_full_name [get_property [lindex $path 1] $far]]]
}

# Measure setup and hold of each input from a rise or a fall at the port
# With the port switching at the clock edge, setup is the period less the slack and hold is
# the negative of the hold slack, as the timing model counts them.
set results [open $out/flat.part w]
foreach {name clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set path [worst_path -path_delay max -${edge}_from [get_ports $name] -to [get_clocks $clock]]
        record $results $name $clock setup $edge [expr {[llength $path] ? $period - [lindex $path 0] : 0}] $path
        set path [worst_path -path_delay min -${edge}_from [get_ports $name] -to [get_clocks $clock]]
        record $results $name $clock hold $edge [expr {[llength $path] ? -[lindex $path 0] : 0}] $path
    }
}
say "[expr {[llength $inputs] / 2}] inputs measured"

# Measure the latest and earliest clock-to-output of each output
foreach {name clock} $outputs {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set path [worst_path -path_delay max -rise_from [get_clocks $clock] -${edge}_to [get_ports $name]]
        record $results $name $clock late $edge [expr {[llength $path] ? $period - [lindex $path 0] : 0}] $path
        set path [worst_path -path_delay min -rise_from [get_clocks $clock] -${edge}_to [get_ports $name]]
        record $results $name $clock early $edge [expr {[llength $path] ? [lindex $path 0] : 0}] $path
    }
}
close $results
file rename -force $out/flat.part $out/flat.txt
say "[expr {[llength $outputs] / 2}] outputs measured, figures in $out/flat.txt"
