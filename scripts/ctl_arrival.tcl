# Arrival of the spine's control bits at each partition, flat, against the mean clock arrival at
# that partition's registers: the figures that the partition's ctl_ input budgets are derived
# from (the plan, section Speed grade 1.75 GHz). At SS the latest arrival counts, at FF the
# earliest.
#
# CORNER, LIB_FILES, TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF, SDC_FILE, OUT_FILE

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
set file [open $::env(OUT_FILE) w]
puts $file [format "%-8s %6s %12s %12s %10s  %s" partition pins data_ps clock_mean_ps budget_ps pin]
foreach cell $partitions {
    set name [get_full_name $cell]

    # Data: the first load inside the partition of each control input
    set best ""
    set best_pin ""
    set count 0
    foreach port_pin [get_pins $name/ctl_*] {
        set net [get_nets -quiet [get_full_name $port_pin]]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match $name/* [get_full_name $load]]} continue
            set value [arrival $load $side]
            incr count
            if {$best eq "" || ($side eq "min" ? $value < $best : $value > $best)} {
                set best $value
                set best_pin [get_full_name $port_pin]
            }
        }
    }
    if {!$count} {
        error "ctl arrival: no load of a control input inside $name"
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
}
close $file
puts "ctl arrival $corner: [llength $partitions] partitions in $::env(OUT_FILE)"
