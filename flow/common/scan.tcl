# Full scan in odb: flop swap after the floorplan, stitching by location after global placement

# Name of the scan twin of a plain flop master, or "" if it has none
proc scan_twin {master_name} {
    global scan_twin_suffix
    if {![regexp {^([^_]+)(_ASAP7_.*)$} $master_name -> base tail]} {
        return ""
    }
    foreach {plain scan} $scan_twin_suffix {
        if {$base eq $plain} {
            return $scan$tail
        }
    }
    return ""
}

# Every flop becomes its SDFH twin, with SE on the scan enable net.
# SI stays open until stitching. A flop without a twin stops the stage,
# because it would leave a hole in the chains.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]

    set swapped 0
    set missing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[string match SDF* $name] || [string match ICG* $name]} {
            continue
        }
        set twin [scan_twin $name]
        if {$twin eq ""} {
            lappend missing "[$inst getName] ($name)"
            continue
        }

        set instance_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $instance_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    if {[llength $missing]} {
        error "[llength $missing] sequential cells have no scan twin:\n[join [lrange $missing 0 19] \n]"
    }
    global_connect
    puts "scan_swap: $swapped flops now scan flops"
    return $swapped
}

# Port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            set pin [[$input getMTerm] getName]
            if {$pin in {A CLK}} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of flops: bands of the given height, north to south or
# south to north, alternating direction in x.
proc serpentine {flops band southward} {
    set keyed {}
    foreach inst $flops {
        lassign [instance_center $inst] x y
        set row [expr {$y / $band}]
        if {$southward} {
            set row [expr {-$row}]
        }
        set direction [expr {($row % 2) ? -1 : 1}]
        lappend keyed [list $row [expr {$direction * $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Stitch all scan flops into chains of equal length. Each chain covers a
# vertical stripe: down its west half and back up its east half, so that
# both of its ends lie near the pin edge.
proc scan_stitch {chains in_port out_port clock limit} {
    global buffer_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {int(2.7 * $units)}]

    set flops [cells_of_master SDF*]
    foreach inst $flops {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $clock} {
            error "scan flop [$inst getName] is clocked from '$root', not $clock"
        }
    }

    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [instance_center $inst] 0] $inst]
    }
    set by_x {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend by_x [lindex $item 1]
    }

    set total [llength $by_x]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $by_x $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat \
            [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
            [serpentine [lrange $stripe $half end] $band 0]]
        if {[llength $order] > $limit} {
            error "chain $chain would hold [llength $order] flops, over $limit"
        }

        # Chain input
        set in_term [$block findBTerm "$in_port\[$chain\]"]
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "$in_port\[$chain\]"]
            $in_term connect $in_net
        }

        # Flop to flop, QN into SI
        set previous $in_net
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
        set out_term [$block findBTerm "$out_port\[$chain\]"]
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

        lappend lengths [llength $order]
    }
    global_connect
    puts "scan_stitch: $chains chains of [join $lengths {, }] flops"
    return $lengths
}

# Remove a net left with only a tie cell driving it, and the tie cell
proc scan_remove_tie {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} {
        return
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
