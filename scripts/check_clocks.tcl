# Clock check of a routed layout

set corner $::env(CORNER)
set out $::env(CLOCKS_DIR)/$corner
file mkdir $out
set started [clock seconds]
set failures {}
set lines {}
proc say {text} {
    global lines
    puts "clocks $::corner: $text"
    lappend lines $text
}
# A failure names its clock, or none when it holds for the whole corner
proc fail {text {clock *}} {
    global failures
    say "FAIL $text"
    lappend failures [list $clock $text]
}

# Extract the wires of a corner that the route left unextracted, and stop there
if {[info exists ::env(EXTRACT_RULES)]} {
    read_db $::env(CHECKPOINT)
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
    write_spef $::env(SPEF_FILE)
    puts "clocks $corner: extracted [file tail $::env(CHECKPOINT)] to $::env(SPEF_FILE) in [expr {[clock seconds] - $started}] s"
    exit
}

# Refuse a missing input before the tool reads a part of it
foreach file [concat $::env(LIB_FILES) $::env(CHECKPOINT) $::env(SPEF_FILE) $::env(SDC_FILE)] {
    if {![file readable $file] || [file size $file] == 0} {
        error "clocks $corner: cannot read $file"
    }
}

# Read the layout at one corner, with its parasitics
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECKPOINT)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
say "read [file tail $::env(CHECKPOINT)] with [file tail $::env(SPEF_FILE)] in [expr {[clock seconds] - $started}] s"

# Check the units, since every limit is given in ps
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time 1ps$} $units]} {
    error "clocks $corner: the session's time unit is not 1ps: $units"
}

# Check that the parasitics cover every loaded net
# Drivers of unloaded nets, such as unused adder outputs, need no parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "clocks $corner: cannot read the parasitics annotation: $text"
}
set bare {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "clocks $corner: unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend bare $name
    }
}
say "[expr {$count - [llength $bare]}] unannotated drivers without loads, [llength $bare] with loads"
if {[llength $bare]} {
    fail "[llength $bare] loaded drivers have no parasitics in [file tail $::env(SPEF_FILE)], such as [lindex $bare 0]"
}

# Find the macros and the partitions timed by their own views
set macro_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_cells [$master getName]
        }
    }
}
set partition_cells $::env(PARTITION_CELLS)
foreach name $partition_cells {
    if {$name ni $macro_cells || ![llength [get_cells -quiet -filter "ref_name == $name" *]]} {
        error "clocks $corner: the layout has no partition $name"
    }
}

# Collect the clock pins of registers and macros, by clock
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] register
}
foreach name $macro_cells {
    foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                dict set clock_pins [get_full_name $pin] [expr {$name in $partition_cells ? "partition" : "macro"}]
            }
        }
    }
}
set sinks {}
set kinds {}
dict for {name kind} $clock_pins {
    foreach clock [get_property [get_pins $name] clocks] {
        dict lappend sinks [get_name $clock] $name
    }
    dict incr kinds $kind
}
say "[dict size $clock_pins] clock pins: [join [lmap {kind count} $kinds {string cat "$count " $kind}] {, }]"
if {![dict size $sinks]} {
    error "clocks $corner: no clock reaches a register"
}

# Check that each clock is built as a tree
# A clock pin on the port's own net, or a clock without a buffer, means that the
# layout still has the ideal clock of placement.
set tree_cells {}
set repeaters [concat [get_cells -quiet -filter "is_buffer == true" *] [get_cells -quiet -filter "is_inverter == true" *]]
foreach pin [get_pins -quiet -of_objects $repeaters -filter "direction == output"] {
    foreach clock [get_property $pin clocks] {
        dict incr tree_cells [get_name $clock]
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set cells [expr {[dict exists $tree_cells $name] ? [dict get $tree_cells $name] : 0}]
    set on_port 0
    foreach source [get_property $clock sources] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $source]] {
            if {[dict exists $clock_pins [get_full_name $pin]]} {
                incr on_port
            }
        }
    }
    say [format "%s tree: %d buffers and inverters, %d clock pins on the port net" $name $cells $on_port]
    if {!$cells || $on_port} {
        fail "$name has no built tree" $name
    }
}

# Clock tree delay inside a partition, from its view, at the slew at its clock pin
# side is min or max, as in the view's min_clock_tree_path and max_clock_tree_path.
set view_tables {}
proc view_insertion {file pin side slew} {
    global view_tables
    if {![dict exists $view_tables $file $pin $side]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set pattern [string map [list PIN $pin] {pin\s*\(\s*"?PIN"?\s*\)}]
        set start [regexp -inline -indices $pattern $text]
        if {![llength $start]} {
            error "clocks $::corner: $file has no pin $pin"
        }
        set end [regexp -inline -indices -start [lindex $start 0 1] {\mpin\s*\(} $text]
        set group [string range $text [lindex $start 0 1] [expr {[llength $end] ? [lindex $end 0 0] : "end"}]]
        set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\((\w*)\)\s*\{\s*values\s*\("([^"]*)"}]
        if {![regexp $pattern $group -> template values]} {
            error "clocks $::corner: $file gives no ${side}_clock_tree_path for $pin"
        }
        set values [split [string map {" " ""} $values] ,]
        set index {}
        set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(TEMPLATE\)\s*\{[^\}]*index_1\s*\("([^"]*)"}]
        if {[llength $values] > 1 && ![regexp $pattern $text -> index]} {
            error "clocks $::corner: $file has no index for template $template"
        }
        set index [split [string map {" " ""} $index] ,]
        foreach number [concat $values $index] {
            if {![string is double -strict $number]} {
                error "clocks $::corner: $file gives '$number' in the ${side}_clock_tree_path of $pin"
            }
        }
        if {[llength $values] > 1 && [llength $values] != [llength $index]} {
            error "clocks $::corner: $file gives [llength $values] values for [llength $index] slews in the ${side}_clock_tree_path of $pin"
        }
        dict set view_tables $file $pin $side [list $index $values]
    }
    lassign [dict get $view_tables $file $pin $side] index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set at [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    set step 1
    while {$step < [llength $index] - 1 && [lindex $index $step] < $at} {
        incr step
    }
    set low [lindex $index $step-1]
    set share [expr {($at - $low) / double([lindex $index $step] - $low)}]
    expr {[lindex $values $step-1] + $share * ([lindex $values $step] - [lindex $values $step-1])}
}

# Measure slew and arrival at every clock pin
# Arrivals are kept apart for the early and the late side. A partition adds the
# clock tree delay of its view, shortest early and longest late, so its figure
# stands for its own registers.
set measured {}
foreach {clock names} $sinks {
    foreach name $names {
        set pin [get_pins $name]
        set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        foreach number [concat $slews $early $late] {
            if {![string is double -strict $number] || abs($number) > 1e6} {
                error "clocks $corner: no $clock slew or arrival at $name ($slews, $early, $late)"
            }
        }
        set shortest 0.0
        set longest 0.0
        if {[dict get $clock_pins $name] eq "partition"} {
            set file [get_property [get_property [get_cells -of_objects $pin] liberty_cell] filename]
            set port [get_property [get_property $pin liberty_port] name]
            set shortest [view_insertion $file $port min [get_property $pin slew_min_rise]]
            set longest [view_insertion $file $port max [get_property $pin slew_max_rise]]
        }
        dict set measured $clock $name [list [tcl::mathfunc::max {*}$slews] $early $late $shortest $longest]
    }
}

# Find the registers on paths from and to the ports
# From the inputs, the worst early and late path to each endpoint names every
# capturing register. An output can be launched by many registers, so every path
# to it is listed, and paths that fill the search's limit stop the check. An
# output's path starts at the launching cell's output, so the cell's clock pin for
# the launching clock stands for it.
set port_registers {}
proc add_register {clock pin port} {
    global port_registers
    if {![dict exists $port_registers $clock $pin]} {
        dict set port_registers $clock $pin $port
    }
}
set path_limit 1000000
set paths 0
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max -group_path_count $path_limit -endpoint_path_count 1] {
    incr paths
    set pin [get_property $end endpoint_clock_pin]
    if {$pin eq "" || $pin eq "NULL"} {
        continue
    }
    set name [get_full_name $pin]
    set clock [get_name [get_property $end endpoint_clock]]
    if {![dict exists $measured $clock $name]} {
        error "clocks $corner: path from [get_full_name [get_property $end startpoint]] ends at clock pin $name, which carries no $clock"
    }
    add_register $clock $name [get_full_name [get_property $end startpoint]]
}
set output_paths 0
foreach end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count $path_limit -endpoint_path_count $path_limit] {
    incr paths
    incr output_paths
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
        continue
    }
    set clock [get_name [get_property $end startpoint_clock]]
    set found 0
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $measured $clock $name]} {
            add_register $clock $name [get_full_name [get_property $end endpoint]]
            incr found
        }
    }
    if {!$found} {
        error "clocks $corner: path to [get_full_name [get_property $end endpoint]] starts at [get_full_name $start], whose cell has no $clock pin"
    }
}
if {$output_paths >= $path_limit} {
    error "clocks $corner: the outputs have $output_paths paths, as many as the search returns, so their registers may not all be found"
}
say "$paths port paths, [expr {[clock seconds] - $started}] s since the start"

# Judge each clock
# Clock-pin slew counts at one corner. A port register's early and late arrival
# are each held to the mean over all the clock's pins on that side, from which
# the port budgets count.
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set slew_judged [expr {$corner eq $::env(CLOCK_SLEW_CORNER)}]
set slew_shown [expr {$slew_judged ? $slew_limit : "-"}]
set share $::env(PORT_SKEW_PERCENT)
set floor $::env(PORT_SKEW_FLOOR)
set rows {}
set table [open $out/registers.txt w]
puts $table [format "%-11s %-64s %8s %8s %8s %8s %8s %8s  %s" clock "clock pin" "tree min" "tree max" early late "off early" "off late" port]
set arrivals [open $out/arrivals.txt w]
puts $arrivals "# $corner: register lines give clock, clock pin, port and late arrival in ps (max rise arrival, plus the\
    view's max_clock_tree_path at a partition), mean lines give clock, clock pins and clock_late_mean_ps of the table,\
    the late mean over all the clock's pins"
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $measured $name]} {
        fail "$name reaches no register" $name
        lappend rows [list $name "- $slew_shown 0 - - - - - - -"]
        continue
    }

    # Clock-pin slew
    set worst_slew -1.0
    dict for {pin figures} [dict get $measured $name] {
        if {[lindex $figures 0] > $worst_slew} {
            set worst_slew [lindex $figures 0]
            set worst_slew_pin $pin
        }
    }
    say [format "%s clock-pin slew: worst %.1f ps at %s, of %d pins%s" $name $worst_slew $worst_slew_pin \
        [dict size [dict get $measured $name]] [expr {$slew_judged ? ", limit $slew_limit ps" : ", not judged here"}]]
    if {$slew_judged && $worst_slew > $slew_limit} {
        fail [format "%s clock-pin slew %.1f ps at %s over %s ps" $name $worst_slew $worst_slew_pin $slew_limit] $name
    }

    # Arrival of the port registers against the clock's mean, on each side
    set mean {}
    foreach side {early late} index {1 2} inside {3 4} {
        set all [lmap figures [dict values [dict get $measured $name]] {expr {[lindex $figures $index] + [lindex $figures $inside]}}]
        dict set mean $side [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    }
    puts $arrivals [format "mean %s %d %.3f" $name [dict size [dict get $measured $name]] [dict get $mean late]]
    set period [get_property $clock period]
    set limit [expr {max($period * $share / 100.0, $floor)}]
    if {![dict exists $port_registers $name]} {
        fail "no register of $name on a port path" $name
        lappend rows [list $name [format "%.1f %s 0 - - - %.1f - - %.1f" $worst_slew $slew_shown [dict get $mean late] $limit]]
        continue
    }
    set insertions {}
    set listed {}
    set registers {}
    set worst_offset -1.0
    dict for {pin port} [dict get $port_registers $name] {
        lassign [dict get $measured $name $pin] slew early late shortest longest
        set early [expr {$early + $shortest}]
        set late [expr {$late + $longest}]
        lappend insertions $late
        lappend registers [format "register %s %s %s %.3f" $name $pin $port $late]
        foreach side {early late} arrival [list $early $late] {
            set offset [expr {$arrival - [dict get $mean $side]}]
            dict set offsets $side $offset
            if {abs($offset) > $worst_offset} {
                set worst_offset [expr {abs($offset)}]
                set worst [list $offset $side $pin]
            }
        }
        lappend listed [list [expr {max(abs([dict get $offsets early]), abs([dict get $offsets late]))}] \
            [format "%-11s %-64s %8.1f %8.1f %8.1f %8.1f %+8.1f %+8.1f  %s" $name $pin $shortest $longest $early $late \
            [dict get $offsets early] [dict get $offsets late] $port]]
    }
    foreach line [lsort -real -decreasing -index 0 $listed] {
        puts $table [lindex $line 1]
    }
    puts $arrivals [join [lsort $registers] \n]
    lassign $worst worst_signed worst_side worst_pin
    set count [llength $insertions]
    set low [tcl::mathfunc::min {*}$insertions]
    set high [tcl::mathfunc::max {*}$insertions]
    set port_mean [expr {[tcl::mathop::+ {*}$insertions] / double($count)}]
    say [format "%s: %d port registers of %d clock pins, late insertion %.1f to %.1f ps (mean %.1f), clock mean %.1f ps early, %.1f ps late" \
        $name $count [dict size [dict get $measured $name]] $low $high $port_mean [dict get $mean early] [dict get $mean late]]
    say [format "%s: worst %+.1f ps %s at %s (port %s), limit %.1f ps" $name $worst_signed $worst_side $worst_pin \
        [dict get $port_registers $name $worst_pin] $limit]
    if {$worst_offset > $limit} {
        fail [format "%s register %s is %.1f ps from the %s mean, over %.1f ps" $name $worst_pin $worst_offset $worst_side $limit] $name
    }
    lappend rows [list $name [format "%.1f %s %d %.1f %.1f %.1f %.1f %+.1f %s %.1f" $worst_slew $slew_shown $count \
        $low $port_mean $high [dict get $mean late] $worst_signed $worst_side $limit]]
}
close $table
close $arrivals

# Write one row a clock, failed by its own figures or by the corner's
set channel [open $out/rows.txt w]
foreach row $rows {
    lassign $row name figures
    set failed [llength [lsearch -all -exact -index 0 $failures $name]]
    incr failed [llength [lsearch -all -exact -index 0 $failures *]]
    puts $channel "$corner $name $figures [expr {$failed ? "FAIL" : "pass"}]"
}
close $channel

# Write the verdict
say [expr {[llength $failures] ? "FAILED, [llength $failures] figures" : "passed"}]
say "took [expr {[clock seconds] - $started}] s"
set summary [open $out/summary.txt w]
puts $summary [join [lmap line $lines {string cat "$corner " $line}] \n]
close $summary
if {[llength $failures]} {
    error "clocks $corner: [llength $failures] figures failed"
}
