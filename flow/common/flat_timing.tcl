# Flat timing across the hierarchy

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(FLAT_DIR)
file mkdir $out
set started [clock seconds]
proc say {text} {
    puts "flat $::corner $::mode: [expr {[clock seconds] - $::started}] s: $text"
}

# Read one corner of the kit and both routed netlists
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(DESIGN)
set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
if {![llength $partitions]} {
    error "flat: $::env(TOP_NETLIST) holds no instance of $::env(PARTITION)"
}
set partition_names [lmap partition $partitions { get_full_name $partition }]
say "linked $::env(DESIGN) with [llength $partitions] copies of $::env(PARTITION)"

# Read the top's parasitics and the partition's for each copy
read_spef $::env(TOP_SPEF)
foreach name $partition_names {
    read_spef -path $name $::env(PARTITION_SPEF)
}

# Find driven nets that no parasitics cover
# Nets with no load are left out, since the router extracts nothing for them.
proc has_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 0
    }
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        return 1
    }
    llength [get_pins -quiet [get_full_name $net]]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded 0
set bare {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat: cannot read '$line' of the parasitics annotation"
    }
    if {[has_load $pin]} {
        lappend bare $name
    } else {
        incr unloaded
    }
}
say "parasitics read, [llength $bare] loaded and $unloaded unloaded drivers without them"

# Split the constraints into commands, each with the comments above it
set file [open $::env(SDC_FILE)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set chunks {}
set comments {}
set command ""
foreach line $lines {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        lappend comments $line
        continue
    }
    append command $line \n
    if {[info complete $command]} {
        lappend chunks [list $comments [string trimright $command \n]]
        set comments {}
        set command ""
    }
}
if {$command ne ""} {
    error "flat: $::env(SDC_FILE) ends inside a command"
}
set tail $comments

# Name the registers behind partition pins in path exceptions
# A path exception that ends at a pin of a partition matches nothing once the partition is flat,
# so the copy names the register pins that those paths reach inside it. They are found on the
# linked netlist, before any constraint is read.
set rewritten {}
set flat_chunks {}
foreach chunk $chunks {
    lassign $chunk comments command
    if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $command]} {
        if {[regexp {\-from\s+\[get_pins\s+(\{[^\}]*\}|[^\]\s]+)\]} $command -> patterns]} {
            foreach pin [get_pins -quiet {*}[string trim $patterns "{}"]] {
                if {[get_property $pin is_hierarchical]} {
                    error "flat: $::env(SDC_FILE) starts a path exception at the partition pin [get_full_name $pin]"
                }
            }
        }
        if {[regexp -indices {\-to\s+\[get_pins\s+(\{[^\}]*\}|[^\]\s]+)\]} $command span]} {
            set patterns [lindex [regexp -inline {\-to\s+\[get_pins\s+(\{[^\}]*\}|[^\]\s]+)\]} $command] 1]
            set pins [get_pins -quiet {*}[string trim $patterns "{}"]]
            set hierarchical [lmap pin $pins { if {![get_property $pin is_hierarchical]} continue; set pin }]
            if {[llength $hierarchical]} {
                set ends [find_timing_paths -through $hierarchical -unconstrained -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1]
                set leaves [lmap pin $pins { if {[get_property $pin is_hierarchical]} continue; get_full_name $pin }]
                foreach end $ends {
                    lappend leaves [get_full_name [get_property $end endpoint]]
                }
                set leaves [lsort -unique $leaves]
                if {![llength $leaves]} {
                    error "flat: no register lies behind $patterns"
                }
                if {[llength [get_pins -quiet $leaves]] != [llength $leaves]} {
                    error "flat: the register pins behind $patterns do not read back by name"
                }
                set command [string replace $command {*}$span "-to \[get_pins {$leaves}\]"]
                lappend rewritten [list $patterns [llength $hierarchical] [llength $leaves]]
            }
        }
    }
    lappend flat_chunks [list $comments $command]
}

# Write the flat copy, and the same in two parts: without its cuts, and the cuts alone
set base_name [file rootname [file tail $::env(SDC_FILE)]]
set flat_sdc $out/$base_name.flat.sdc
set uncut_sdc $out/$base_name.uncut.sdc
set cuts_sdc $out/$base_name.cuts.sdc
set flat_file [open $flat_sdc w]
set uncut_file [open $uncut_sdc w]
set cuts_file [open $cuts_sdc w]
set cuts 0
foreach chunk $flat_chunks {
    lassign $chunk comments command
    set text [join [concat $comments [list $command]] \n]
    puts $flat_file $text
    if {[regexp {^\s*(set_false_path|set_multicycle_path)\M} $command]} {
        puts $cuts_file $text
        incr cuts
    } else {
        puts $uncut_file $text
    }
}
puts $flat_file [join $tail \n]
foreach file [list $flat_file $uncut_file $cuts_file] {
    close $file
}
foreach entry $rewritten {
    lassign $entry patterns hierarchical leaves
    say "constraints name $leaves register pins behind $hierarchical partition pins ($patterns)"
}

# List the endpoints that a check of the constraints finds without a constraint
proc unconstrained_endpoints {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set names {}
    set counted 0
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            if {![regexp {(\d+)} $line -> number]} {
                error "flat: cannot read '$line' of the constraint check"
            }
            incr counted $number
        }
    }
    if {$counted != [llength $names]} {
        error "flat: the constraint check counts $counted unconstrained endpoints and lists [llength $names]"
    }
    return $names
}

# Time the built trees, first without the cuts, then with them
set ::clock_tree_built 1
read_sdc $uncut_sdc
set_propagated_clock [all_clocks]
set uncut {}
foreach name [unconstrained_endpoints] {
    dict set uncut $name 1
}
say "timed without cuts, [dict size $uncut] endpoints unconstrained"
read_sdc $cuts_sdc
set endpoints [unconstrained_endpoints]
say "timed with [llength $rewritten] rewritten of $cuts cuts, [llength $endpoints] endpoints unconstrained"

# Sort the unconstrained endpoints by cause
set open_ends {}
set idle_inputs {}
set cut_ends {}
foreach name $endpoints {
    if {![dict exists $uncut $name]} {
        lappend cut_ends $name
    } elseif {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "input"
              && ![llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $name]]]]} {
        lappend idle_inputs $name
    } else {
        lappend open_ends $name
    }
}
set file [open $out/unconstrained.txt w]
foreach {title names} [list "no constraint" $open_ends "input port without load" $idle_inputs \
                           "cut by a path exception" $cut_ends] {
    puts $file "# $title: [llength $names]"
    foreach name $names {
        puts $file $name
    }
}
close $file

# Measure a set of paths: worst slack, negative total and failing endpoints
proc path_figures {delay args} {
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $worst]} {
        return [dict create wns none tns 0.0 violators 0 worst {}]
    }
    set wns [tcl::mathfunc::min {*}[lmap end $worst { get_property $end slack }]]
    set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 {*}$args]
    set tns 0.0
    foreach end $failing {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    set first [lindex [lsort -real -index 0 [lmap end $worst { list [get_property $end slack] $end }]] 0 1]
    dict create wns $wns tns $tns violators [llength $failing] \
        worst [list [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
}
proc slack_text {value} {
    expr {$value eq "none" ? "none" : [format %.1f $value]}
}
set summary {}
proc record {key args} {
    lappend ::summary "$key [join $args]"
}
record session ${::corner}_$::mode
record partitions [llength $::partitions]
record parasitics_missing [llength $bare]
record sdc_rewritten [llength $rewritten]
record unconstrained_open [llength $open_ends]
record unconstrained_unloaded_inputs [llength $idle_inputs]
record unconstrained_cut [llength $cut_ends]

# Measure the whole flat design and keep its worst paths
set whole {}
foreach {check delay} {setup max hold min} {
    set figures [path_figures $delay]
    record ${check}_wns [slack_text [dict get $figures wns]]
    record ${check}_tns [format %.1f [dict get $figures tns]]
    record ${check}_violators [dict get $figures violators]
    record ${check}_worst {*}[dict get $figures worst]
    lappend whole "$check [slack_text [dict get $figures wns]] ps on [dict get $figures violators] failing endpoints"
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}
say "whole design: [join $whole {, }]"

# Measure the paths between partition registers, to compare with the partition's own report
set launch [lmap pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} continue
    set pin
}]
set capture [lmap pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} continue
    set pin
}]
foreach {check delay} {setup max hold min} {
    set figures [path_figures $delay -from $launch -to $capture]
    record inside_${check}_wns [slack_text [dict get $figures wns]]
    record inside_${check}_violators [dict get $figures violators]
    record inside_${check}_worst {*}[dict get $figures worst]
}

# Measure the paths across the partitions' edges, each way
set inputs {}
set outputs {}
foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition] {
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
set file [open $out/boundary.rpt w]
close $file
foreach {way pins} [list into $inputs out $outputs] {
    foreach {check delay} {setup max hold min} {
        set figures [path_figures $delay -through $pins]
        record ${way}_${check}_wns [slack_text [dict get $figures wns]]
        record ${way}_${check}_tns [format %.1f [dict get $figures tns]]
        record ${way}_${check}_violators [dict get $figures violators]
        record ${way}_${check}_worst {*}[dict get $figures worst]
        set file [open $out/boundary.rpt a]
        puts $file "Paths $way of the partitions, $check\n"
        close $file
        report_checks -path_delay $delay -through $pins -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 >> $out/boundary.rpt
    }
}
say "partition edges: [llength $inputs] input and [llength $outputs] output pins"

# Measure the chain links from each partition into another
# The links join two partition pins on one net, which two -through lists cannot both name, so
# the paths out of each partition are sorted by the partition of their endpoint.
set file [open $out/scan_hops.rpt w]
set hops 0
set hop_slack [dict create setup none hold none]
foreach partition $partitions name $partition_names {
    set from [lmap pin $outputs { if {![string match $name/* [get_full_name $pin]]} continue; set pin }]
    set links {}
    foreach {check delay} {setup max hold min} {
        foreach end [find_timing_paths -path_delay $delay -through $from -group_path_count 1000000 -endpoint_path_count 1] {
            set key [get_full_name [get_property $end endpoint]]
            set target [lindex [split $key /] 0]
            if {$target eq $name || $target ni $partition_names} continue
            dict set links $key start [get_full_name [get_property $end startpoint]]
            dict set links $key $check [get_property $end slack]
            set worst [dict get $hop_slack $check]
            if {$worst eq "none" || [get_property $end slack] < $worst} {
                dict set hop_slack $check [get_property $end slack]
            }
        }
    }
    dict for {end link} $links {
        incr hops
        puts $file [format "%-40s %-60s setup %8s  hold %8s" [dict get $link start] $end \
            [slack_text [expr {[dict exists $link setup] ? [dict get $link setup] : "none"}]] \
            [slack_text [expr {[dict exists $link hold] ? [dict get $link hold] : "none"}]]]
    }
}
close $file
record hops $hops
record hop_setup_wns [slack_text [dict get $hop_slack setup]]
record hop_hold_wns [slack_text [dict get $hop_slack hold]]
say "$hops paths from one partition into another"

# Measure the clock gates' enables
# Every input of a gate that is not its clock is an enable (ENA, and SE for scan).
set gates [get_cells -hierarchical -filter "is_clock_gate" *]
set file [open $out/gating.rpt w]
set timed 0
set gate_slack [dict create setup none hold none]
foreach gate $gates {
    set enables [lmap pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set pin
    }]
    set found {}
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -to $enables -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            dict set found $check none
            continue
        }
        set end [lindex $ends 0]
        dict set found $check [get_property $end slack]
        dict set found start [get_full_name [get_property $end startpoint]]
        set worst [dict get $gate_slack $check]
        if {$worst eq "none" || [get_property $end slack] < $worst} {
            dict set gate_slack $check [get_property $end slack]
        }
    }
    if {[dict get $found setup] ne "none" && [dict get $found hold] ne "none"} {
        incr timed
    }
    puts $file [format "%-36s from %-44s setup %8s  hold %8s" [get_full_name $gate] \
        [expr {[dict exists $found start] ? [dict get $found start] : "-"}] \
        [slack_text [dict get $found setup]] [slack_text [dict get $found hold]]]
}
puts $file ""
close $file
report_checks -path_delay max -to [get_pins -of_objects $gates -filter "direction == input"] -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $out/gating.rpt
report_checks -path_delay min -to [get_pins -of_objects $gates -filter "direction == input"] -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $out/gating.rpt
report_check_types -clock_gating_setup -clock_gating_hold -violators -digits 1 >> $out/gating.rpt
set in_partitions [llength [lmap gate $gates { if {![string match */* [get_full_name $gate]]} continue; set gate }]]
record gates [llength $gates]
record gates_in_partitions $in_partitions
record gates_timed $timed
record gate_setup_wns [slack_text [dict get $gate_slack setup]]
record gate_hold_wns [slack_text [dict get $gate_slack hold]]
say "[llength $gates] clock gates, $in_partitions of them in the partitions, $timed with timed enables"

# Measure skew and insertion over every register of each clock
# Arrivals are taken midway between early and late, as in the tree's own report, so the
# derates do not count as skew. Insertion is the latest late arrival.
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}
set file [open $out/clock.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set low {inf {}}
    set high {-inf {}}
    set latest {0.0 {}}
    set count 0
    set missing 0
    set sum 0.0
    set top_count 0
    set top_sum 0.0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set times [arrival $pin $name]
        if {![llength $times]} {
            incr missing
            continue
        }
        incr count
        set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
        set pin_name [get_full_name $pin]
        set sum [expr {$sum + $middle}]
        if {[lindex [split $pin_name /] 0] ni $partition_names} {
            incr top_count
            set top_sum [expr {$top_sum + $middle}]
        }
        if {$middle < [lindex $low 0]} { set low [list $middle $pin_name] }
        if {$middle > [lindex $high 0]} { set high [list $middle $pin_name] }
        if {[lindex $times 1] > [lindex $latest 0]} { set latest [list [lindex $times 1] $pin_name] }
    }
    if {!$count} {
        error "flat: no register of $name has an arrival"
    }
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    record registers_$name $count
    record unclocked_$name $missing
    record skew_$name [format %.1f $skew]
    record insertion_$name [format %.1f [lindex $latest 0]]
    record mean_$name [format %.1f [expr {$sum / $count}]]
    record top_mean_$name [expr {$top_count ? [format %.1f [expr {$top_sum / $top_count}]] : "none"}]
    puts $file "$name: $count registers, $missing without an arrival"
    puts $file [format "  mean      %7.1f ps  over every register" [expr {$sum / $count}]]
    if {$top_count} {
        puts $file [format "  mean      %7.1f ps  over the %d registers outside the partitions" \
            [expr {$top_sum / $top_count}] $top_count]
    }
    puts $file [format "  earliest  %7.1f ps  %s" {*}$low]
    puts $file [format "  latest    %7.1f ps  %s" {*}$high]
    puts $file [format "  skew      %7.1f ps" $skew]
    puts $file [format "  insertion %7.1f ps  %s (late)" {*}$latest]
    say [format "%s: skew %.1f ps, insertion %.1f ps over %d registers" $name $skew [lindex $latest 0] $count]
}
puts $file ""
close $file
report_clock_latency -digits 1 >> $out/clock.rpt
report_clock_skew -digits 1 >> $out/clock.rpt

# Write the figures
record seconds [expr {[clock seconds] - $started}]
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
say "figures in $out/summary.txt"
