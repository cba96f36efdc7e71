# Repair helpers

# Remove buffers and delay cells whose output drives nothing
# Hold repair can leave one behind on a port net when a later buffer takes
# over its loads. Spare buffers are dont_touch and stay.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
            continue
        }
        if {[$inst isDoNotTouch]} {
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$output eq ""} {
            continue
        }
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    puts "repair: removed $removed buffers that drive nothing"
    return $removed
}
