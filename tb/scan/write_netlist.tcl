# Gate netlist of a placed or routed database for the scan shift check

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chain order from a scan input, through buffers
proc chain_flops {port count} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set flops {}
    while {[llength $flops] < $count} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set inst [$iterm getInst]
                lappend flops $inst
                set next [$inst findITerm QN]
                break
            }
        }
        if {$next eq ""} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                    set next [$inst findITerm Y]
                    break
                }
            }
        }
        if {$next eq ""} {
            error "chain from $port ends after [llength $flops] flops"
        }
        set net [$next getNet]
    }
    return $flops
}

# SCAN_BREAK spoils the copy on purpose, to show that the check fails:
#   swap_scan_inputs  flops 10 and 20 of chain 1 trade their SI nets
#   tie_test_enable   the test enable of the first clock gate by name is tied low
set break_kind [expr {[info exists ::env(SCAN_BREAK)] ? $::env(SCAN_BREAK) : ""}]
switch -- $break_kind {
    "" {}
    swap_scan_inputs {
        set flops [chain_flops "scan_in\[1\]" 20]
        set first [[lindex $flops 9] findITerm SI]
        set second [[lindex $flops 19] findITerm SI]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        puts "break: [[lindex $flops 9] getName] and [[lindex $flops 19] getName] swap SI"
    }
    tie_test_enable {
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend gates [$inst getName]
            }
        }
        set gate [$block findInst [lindex [lsort $gates] 0]]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_break_tie]
        set low [odb::dbNet_create $block scan_break_low]
        [$tie findITerm L] connect $low
        [$gate findITerm SE] disconnect
        [$gate findITerm SE] connect $low
        puts "break: [$gate getName] SE tied low"
    }
    default {
        error "unknown SCAN_BREAK $break_kind"
    }
}

# Physical-only cells (taps, fillers, decaps) have no signal pins and no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
