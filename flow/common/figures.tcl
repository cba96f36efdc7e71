# Clock and area figures

# Arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2}
}

# Clock pins of the registers whose data comes from one of the input ports or
# goes to one of the output ports, found by a walk through the logic between
proc port_registers {inputs outputs} {
    set block [ord::get_db_block]
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set found {}
    foreach {names forward} [list $inputs 1 $outputs 0] {
        set queue [lmap name $names { [$block findBTerm $name] getNet }]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [string map {\\ {}} [$inst getName]]
                if {[dict exists $clock_pins $name]} {
                    dict set found [dict get $clock_pins $name] 1
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach next [$inst getITerms] {
                        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                            lappend queue [$next getNet]
                        }
                    }
                }
            }
        }
    }
    dict keys $found
}

# Mean arrival, skew and the largest offsets from the mean of the port
# registers and of the macros' clock pins, for one corner
proc clock_figures {corner port_pins} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            dict set arrivals [get_full_name $pin] $time
        }
    }
    if {![dict size $arrivals]} {
        error "clock report: no register clock pin has an arrival at $corner"
    }
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]

    set port_offset 0.0
    set port_worst {}
    foreach pin $port_pins {
        if {[dict exists $arrivals $pin]} {
            set offset [expr {abs([dict get $arrivals $pin] - $mean)}]
            if {$offset > $port_offset} {
                set port_offset $offset
                set port_worst $pin
            }
        }
    }

    set macro_offset 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            set time [clock_arrival $pin $corner]
            if {$time ne "" && abs($time - $mean) > abs($macro_offset)} {
                set macro_offset [expr {$time - $mean}]
            }
        }
    }
    dict create mean $mean latest $latest skew $skew port_offset $port_offset port_worst $port_worst \
        macro_offset $macro_offset registers [dict size $arrivals]
}

# Clock pins of a clock's registers, macros left out
proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "clock figures: $clock clocks no register"
    }
    return $pins
}

# Mean and latest arrival of each clock's registers at one corner
proc clock_means {corner} {
    set figures {}
    foreach clock [all_clocks] {
        set times {}
        foreach pin [clock_register_pins [get_name $clock]] {
            set time [clock_arrival $pin $corner]
            if {$time eq ""} {
                error "clock figures: no arrival at [get_full_name $pin] at $corner"
            }
            lappend times $time
        }
        dict set figures [get_name $clock] [dict create mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            latest [tcl::mathfunc::max {*}$times] registers [llength $times]]
    }
    return $figures
}

# Cells, cell area and utilization, with taps, fill and macros in the area
# but not among the cells
proc area_figures {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[string match CORE_SPACER $type]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || [string match *WELLTAP* $type] || [string match ENDCAP* $type]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict create cells $cells cell_area $cell_area utilization [expr {100.0 * $used_area / $core_area}]
}
