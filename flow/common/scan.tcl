# Scan flops

set netlist $::env(RESULTS_DIR)/1_synth.v
source [file dirname [info script]]/read_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each plain flop with its scan twin
# Each twin stores D through the same inverting output (QN = !D with the shift
# enable low), so the swap keeps the function exactly.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# List the flops that stay plain, such as those with an asynchronous reset
set keep_plain [expr {[info exists ::env(SCAN_KEEP_PLAIN)] ? $::env(SCAN_KEEP_PLAIN) : {}}]

# Find the shift enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Swap every plain flop
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+?)_(ASAP7_75t_\w+)$} $cell -> kind suffix]} {
        continue
    }
    if {![dict exists $twins $kind]} {
        set plain 0
        foreach pattern $keep_plain {
            if {[string match $pattern $cell]} {
                set plain 1
            }
        }
        if {$plain} {
            lappend kept [$inst getName]
            continue
        }
        error "scan: [$inst getName] is a $cell, which has no exact scan twin"
    }
    set twin [$db findMaster [dict get $twins $kind]_$suffix]
    if {$twin eq "NULL"} {
        error "scan: no [dict get $twins $kind]_$suffix in the libraries"
    }

    # Note the nets, then put the twin in the flop's place under its name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }

    # Feed the scan input from D, so that the flop keeps its function in both
    # modes until the chains are stitched
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect [dict get $nets D]
    incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] kept plain"
write_db $::env(RESULTS_DIR)/2_scan.odb
write_verilog $::env(RESULTS_DIR)/2_scan.v
