# Taps in every row piece that the stock tap insertion left without one
# The stock taps leave out row pieces under 14 um beside a macro, such as the rows of a narrow
# strip or channel, and every cell must lie within 30 um of a tap along its wells. Each such row
# piece gets taps spread evenly at most the given distance apart, fixed in place.
# Returns the number of taps added.
proc tap_bare_rows {tap_name distance prefix} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tap_master [[ord::get_db] findMaster $tap_name]
    set site_width [[$tap_master getSite] getWidth]
    set tapped {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            set box [$inst getBBox]
            dict lappend tapped [$box yMin] [$box xMin]
        }
    }
    set step [expr {round($distance * $dbu)}]
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set inside 0
        if {[dict exists $tapped [$box yMin]]} {
            foreach tap_x [dict get $tapped [$box yMin]] {
                if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
                    set inside 1
                }
            }
        }
        if {$inside} {
            continue
        }
        set count [expr {max(1, ([$box dx] + $step - 1) / $step)}]
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {[$box xMin] + ([$box dx] * (2 * $index + 1)) / (2 * $count)}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
            set name "${prefix}_[$box xMin]_[$box yMin]_$index"
            place_inst -name $name -cell $tap_name -location [list [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -orientation [$row getOrient] -status FIXED
            incr added
        }
    }
    return $added
}
