# Top scan chains, stitched by location after global placement

# Flops whose D comes from one of the given input ports through buffers only.
# These are the first stages of the reset synchronizers.
proc first_stage_flops {ports} {
    set found {}
    foreach inst [cells_of_master SDF*] {
        set net [[$inst findITerm D] getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set port ""
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            if {$port ne ""} {
                if {$port in $ports} {
                    lappend found $inst
                }
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return $found
}

# Flops of each clock, by the port at the root of their clock pin
set block [ord::get_db_block]
set by_clock [dict create]
foreach clock $scan_clocks {
    dict set by_clock $clock {}
}
foreach inst [cells_of_master SDF*] {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $by_clock $root]} {
        error "scan flop [$inst getName] is clocked from '$root', which has no chains"
    }
    dict lappend by_clock $root $inst
}

# Chains for each clock: enough to keep under the limit, and the chains
# left over go to the clock with the most flops
set chain_counts {}
set largest 0
set left $scan_chains
foreach clock $scan_clocks {
    set flops [llength [dict get $by_clock $clock]]
    set count [expr {max(1, int(ceil($flops / double($scan_chain_limit))))}]
    lappend chain_counts $count
    incr left -$count
    if {$flops > [llength [dict get $by_clock [lindex $scan_clocks $largest]]]} {
        set largest [expr {[llength $chain_counts] - 1}]
    }
}
if {$left < 0} {
    error "[expr {$scan_chains - $left}] chains needed, only $scan_chains ports"
}
lset chain_counts $largest [expr {[lindex $chain_counts $largest] + $left}]

set first_stages [first_stage_flops $synchronizer_inputs]
set db [ord::get_db]
set chain $scan_first_chain
set lengths {}
foreach clock $scan_clocks count $chain_counts {
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
        lappend keyed [list [lindex [instance_center $inst] 1] $inst]
    }
    set by_y {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend by_y [lindex $item 1]
    }

    # Each chain takes a band in y. It runs east along the band's south
    # half and back west along its north half, so both ends lie at the
    # west edge, where the scan pins are.
    set flops [llength $by_y]
    for {set index 0} {$index < $count} {incr index} {
        set band [lrange $by_y [expr {$index * $flops / $count}] [expr {($index + 1) * $flops / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set south {}
        set north {}
        foreach inst [lrange $band 0 [expr {$half - 1}]] {
            lappend south [list [lindex [instance_center $inst] 0] $inst]
        }
        foreach inst [lrange $band $half end] {
            lappend north [list [lindex [instance_center $inst] 0] $inst]
        }
        set order {}
        foreach item [lsort -integer -index 0 $south] {
            lappend order [lindex $item 1]
        }
        foreach item [lsort -integer -decreasing -index 0 $north] {
            lappend order [lindex $item 1]
        }
        if {[llength $order] > $scan_chain_limit} {
            error "chain $chain would hold [llength $order] flops, over $scan_chain_limit"
        }

        # A synchronizer's first stage never ends a chain
        if {[lindex $order end] in $first_stages} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        if {[lindex $order end] in $first_stages} {
            error "chain $chain still ends on a synchronizer's first stage"
        }

        # Chain input
        set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
        if {$in_term eq "NULL"} {
            error "no port $scan_in_port\[$chain\]"
        }
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
            $in_term connect $previous
        }

        # Flop to flop, QN into SI
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $output connect $previous
            }
        }

        # Chain output through a buffer, clear of the tie that the RTL left on the port
        set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            scan_remove_tie $old_net
        }
        set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
        $out_term connect $out_net
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_chain_${chain}_out_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [instance_center [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        lappend lengths "$clock [llength $order]"
        incr chain
    }
}
if {$chain != $scan_first_chain + $scan_chains} {
    error "stitched [expr {$chain - $scan_first_chain}] chains, not $scan_chains"
}
global_connect
puts "scan_chains: [join $lengths {, }]"
