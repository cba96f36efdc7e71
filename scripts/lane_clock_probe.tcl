# Clock arrivals at the registers of a routed partition, one corner a session
#
# Prints the mean, spread and latest leaves of the partition's tree on its
# extracted wires. With TRIM_SPREAD set, it then upsizes the clock buffers
# above every leaf whose latest register arrives more than TRIM_SPREAD ps
# after the mean, a round at a time, and prints the arrivals again: a probe
# of a post-route trim, whose edits are not written back.

set checkpoint $::env(PROBE_DB)
source [file dirname [info script]]/../flow/common/read_design.tcl
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)

# Late rising arrival at each register clock pin, with the leaf that drives it
proc probe_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} {
            error "probe: no clock arrival at [get_full_name $pin]"
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        dict set arrivals [get_full_name $pin] [list $late [get_name [get_cells -of_objects $driver]]]
    }
    if {![dict size $arrivals]} {
        error "probe: no register clock pin"
    }
    return $arrivals
}

proc probe_report {label arrivals} {
    set values [lsort -real [lmap {name entry} $arrivals { lindex $entry 0 }]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set leaves {}
    dict for {name entry} $arrivals {
        lassign $entry late leaf
        lassign [expr {[dict exists $leaves $leaf] ? [dict get $leaves $leaf] : {0 -1e9}}] sinks latest
        dict set leaves $leaf [list [incr sinks] [expr {max($latest, $late)}]]
    }
    puts [format "probe %s %s: %d registers, mean %.1f ps, earliest %.1f, latest %.1f, 99th percentile %.1f, %d leaves" \
        $::corner $label $count $mean [lindex $values 0] [lindex $values end] \
        [lindex $values [expr {int(0.99 * $count)}]] [dict size $leaves]]
    set latest [lsort -real -decreasing -index 1 [lmap {leaf entry} $leaves { list $leaf [lindex $entry 1] [lindex $entry 0] }]]
    foreach entry [lrange $latest 0 4] {
        lassign $entry leaf late sinks
        set cell [get_property [get_cells $leaf] ref_name]
        puts [format "probe %s %s: leaf %s (%s, %d registers) latest %.1f ps" $::corner $label $leaf $cell $sinks $late]
    }
    return $mean
}

set mean [probe_report routed [probe_arrivals]]
puts [format "probe %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

if {[info exists ::env(TRIM_SPREAD)]} {
    set sizes $::env(CTS_BUFFERS)
    for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
        set arrivals [probe_arrivals]
        set values [lmap {name entry} $arrivals { lindex $entry 0 }]
        set limit [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $::env(TRIM_SPREAD)}]
        set late_leaves {}
        dict for {name entry} $arrivals {
            lassign $entry late leaf
            if {$late > $limit} {
                dict set late_leaves $leaf 1
            }
        }
        if {![dict size $late_leaves]} {
            break
        }
        set resized {}
        foreach leaf [dict keys $late_leaves] {
            # Upsize the leaf, or the buffer above it once the leaf is the largest size
            set target $leaf
            while {$target ne ""} {
                set index [lsearch -exact $sizes [get_property [get_cells $target] ref_name]]
                if {$index < 0} {
                    set target ""
                } elseif {$index < [llength $sizes] - 1 && $target ni $resized} {
                    break
                } else {
                    set input [get_pins -of_objects [get_cells $target] -filter "direction==input"]
                    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
                    set target [expr {[llength $driver] ? [get_name [get_cells -of_objects $driver]] : ""}]
                }
            }
            if {$target eq "" || $target in $resized} {
                continue
            }
            set new [lindex $sizes [expr {$index + 1}]]
            puts "probe $corner trim round $round: $target [get_property [get_cells $target] ref_name] to $new"
            replace_cell [get_cells $target] [get_lib_cells $new]
            lappend resized $target
        }
        if {![llength $resized]} {
            break
        }
    }
    probe_report trimmed [probe_arrivals]
    puts [format "probe %s trimmed: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
}
