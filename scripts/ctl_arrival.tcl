# Boundary arrivals of the partitions, timed flat

set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ina_engine
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == ina_lane" *]
foreach cell $partitions {
    read_spef -path [get_full_name $cell] $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Earliest (min) or latest (max) rising-clock arrival at a pin, over both data edges
proc arrival {pin side} {
    with_output_to_variable text { report_arrival -digits 2 $pin }
    if {[string trim $text] eq ""} {
        return ""
    }
    if {![regexp -line {^\(pipe_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rmin rmax fmin fmax]} {
        error "ctl arrival: cannot read the arrival at [get_full_name $pin]: $text"
    }
    set values {}
    foreach {min max} [list $rmin $rmax $fmin $fmax] {
        set value [expr {$side eq "min" ? $min : $max}]
        if {$value ne "---"} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "ctl arrival: no arrival at [get_full_name $pin]"
    }
    return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

set side [expr {$corner eq "ff" ? "min" : "max"}]
set inputs [expr {[info exists ::env(INPUT_PINS)] ? $::env(INPUT_PINS) : "ctl_*"}]

# Measure the top's share of each output: from the pin's driver inside the partition to the port
if {[info exists ::env(OUTPUT_PINS)]} {
    set file [open $::env(OUT_FILE) w]
    puts $file [format "%-8s %6s %12s  %s" partition pins top_ps pin]
    foreach cell $partitions {
        set name [get_full_name $cell]
        set worst ""
        set worst_pin ""
        set count 0
        foreach port_pin [get_pins $name/$::env(OUTPUT_PINS)] {
            set driver [get_pins -quiet -of_objects [get_nets [get_full_name $port_pin]] -filter "direction == output"]
            set path [lindex [find_timing_paths -path_delay max -through $port_pin -group_path_count 1] 0]
            if {![llength $driver] || $path eq ""} continue
            set share [expr {[get_property $path arrival] - [arrival [lindex $driver 0] max]}]
            incr count
            if {$worst eq "" || $share > $worst} {
                set worst $share
                set worst_pin [get_full_name $port_pin]
            }
        }
        if {!$count} {
            error "ctl arrival: no output of $name reaches a port"
        }
        puts $file [format "%-8s %6d %12.1f  %s" $name $count $worst $worst_pin]
    }
    close $file
    puts "ctl arrival $corner: [llength $partitions] partitions in $::env(OUT_FILE)"
    return
}
set file [open $::env(OUT_FILE) w]
puts $file [format "%-8s %6s %12s %12s %10s  %s" partition pins data_ps clock_mean_ps budget_ps pin]
foreach cell $partitions {
    set name [get_full_name $cell]

    # Data: the first load inside the partition of each input
    set best ""
    set best_pin ""
    set count 0
    set untimed 0
    foreach port_pin [get_pins $name/$inputs] {
        set net [get_nets -quiet [get_full_name $port_pin]]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match $name/* [get_full_name $load]]} continue
            set value [arrival $load $side]
            if {$value eq ""} {
                incr untimed
                continue
            }
            incr count
            if {$best eq "" || ($side eq "min" ? $value < $best : $value > $best)} {
                set best $value
                set best_pin [get_full_name $port_pin]
            }
        }
    }
    if {!$count} {
        error "ctl arrival: no load of $inputs inside $name"
    }

    # Clock: the mean arrival over a sample of the partition's registers
    set clocks [get_pins -quiet $name/*/CLK]
    set step [expr {max(1, [llength $clocks] / 400)}]
    set sum 0.0
    set n 0
    for {set i 0} {$i < [llength $clocks]} {incr i $step} {
        set sum [expr {$sum + [arrival [lindex $clocks $i] $side]}]
        incr n
    }
    set mean [expr {$sum / $n}]
    puts $file [format "%-8s %6d %12.1f %12.1f %10.1f  %s" $name $count $best $mean [expr {$best - $mean}] $best_pin]
    if {$untimed} {
        puts "ctl arrival $corner: $untimed loads of $inputs in $name have no arrival"
    }
}
close $file
puts "ctl arrival $corner: [llength $partitions] partitions in $::env(OUT_FILE)"
