# ECO 1: the changed logic's worst paths on a routed top, at one corner

set checkpoint $::env(LAYOUT)/6_final.odb
set corner $::env(CORNER)
define_corners $corner
source [file dirname [info script]]/../common/read_design.tcl
read_spef $::env(LAYOUT)/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Collect the changed registers and ports that this layout holds
set registers {}
set ports {}
set changed [open $::env(CHANGED_LIST)]
foreach line [split [read $changed] \n] {
    if {[regexp {^(changed|new) reg:(.*)/D$} $line -> kind base]} {
        lappend registers $base
    } elseif {[regexp {^(changed|new) port:(.*)$} $line -> kind port]} {
        lappend ports $port
    }
}
close $changed
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
    set base [regsub {\$_\w+_$} [string map {\\ {}} [$inst getName]] {}]
    if {$base in $registers} {
        lappend endpoints {*}[get_pins -quiet "[$inst getName]/D"]
    }
}
foreach port $ports {
    lappend endpoints {*}[get_ports $port]
}

# Report the worst path into them, and the occupancy read beside them
set kind [expr {$corner eq "ff" ? "min" : "max"}]
set out $::env(REPORT_PREFIX)_$corner
report_checks -path_delay $kind -to $endpoints -group_path_count 3 -sort_by_slack -format full_clock > ${out}_changed.rpt
report_checks -path_delay max -to [get_pins -quiet {u_spine.u_occupancy.counter_q2*/D}] > ${out}_occupancy.rpt
set report [open ${out}_changed.rpt]
set worst {}
regexp -line {^\s*(-?[0-9.]+)\s+slack} [read $report] -> worst
close $report
set summary [open ${out}_summary.txt w]
puts $summary [format "%s %s slack of %d changed endpoints  %s ps" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
    [llength $endpoints] $worst]
close $summary
puts "eco1: [llength $endpoints] changed endpoints of [llength $registers] registers and [llength $ports] ports at $corner"
