# RVT share and SLVT count of each level, from its own database (openroad)

set rvt_least 30.0
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set threshold_of {R RVT L LVT SL SLVT SRAM SRAM}
set thresholds {RVT LVT SLVT SRAM}

set failures 0
proc judge {name value limit passed} {
    global failures
    if {$passed} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "check %-34s %10s   limit %-8s %s" $name $value $limit $verdict]
}

# Shares are cut, not rounded, to one decimal, so that 29.97% never reads
# as 30.0% beside a FAIL.
proc percent {part whole} {
    if {!$whole} {
        return 0.0
    }
    return [format %.1f [expr {floor(1000.0 * $part / $whole) / 10}]]
}

# Fill, decap, tap and the like: a physical class, or no signal pin at all
proc is_physical {master} {
    global physical_types
    if {[$master getType] in $physical_types} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# Spoiled copies, to show that the check fails
# The kit copy holds no SLVT view, so the SLVT master is made here with the
# footprint of the RVT inverter.
proc spoil {db block how} {
    switch $how {
        slvt {
            set template [$db findMaster INVx1_ASAP7_75t_R]
            set library [odb::dbLib_create $db spoiled [$db getTech]]
            set master [odb::dbMaster_create $library INVx1_ASAP7_75t_SL]
            $master setType CORE
            $master setWidth [$template getWidth]
            $master setHeight [$template getHeight]
            $master setSite [$template getSite]
            odb::dbMTerm_create $master A INPUT SIGNAL
            odb::dbMTerm_create $master Y OUTPUT SIGNAL
            $master setFrozen
            odb::dbInst_create $block $master spoiled_inverter
            puts "spoiled: one INVx1_ASAP7_75t_SL added to [$block getName]"
        }
        lvt {
            global rvt_least
            set total 0
            set rvt {}
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [is_physical $master]} {
                    continue
                }
                incr total
                if {[string match *_ASAP7_75t_R [$master getName]]} {
                    lappend rvt $inst
                }
            }
            set keep [expr {int(($rvt_least - 0.5) / 100.0 * $total)}]
            set swapped 0
            foreach inst [lrange $rvt $keep end] {
                regsub {_R$} [[$inst getMaster] getName] _L twin
                set master [$db findMaster $twin]
                if {$master ne "NULL" && [$inst swapMaster $master]} {
                    incr swapped
                }
            }
            puts "spoiled: $swapped cells of [$block getName] swapped to their LVT twins, $keep RVT cells kept"
        }
        default {
            error "unknown BREAK $how"
        }
    }
}

set databases $::env(DATABASES)
if {![llength $databases]} {
    error "no databases named"
}
foreach path $databases {
    if {![file readable $path]} {
        puts "check cells: cannot read $path"
        exit 2
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set level [$block getName]
    if {[info exists ::env(BREAK)] && $path eq [lindex $databases 0]} {
        spoil $db $block $::env(BREAK)
    }

    # Sort every instance by kind and threshold
    # Standard cells are logic, sequential and clock cells, ties and hold
    # buffers included. Fill, decap and tap cells carry no signal and are
    # kept apart, because the kit names them all _R and they would lift the
    # RVT share. Memories and partitions are macros and count at no level.
    array unset count
    foreach key {macro physical standard unknown} {
        set count($key) 0
    }
    foreach vt $thresholds {
        set count(standard,$vt) 0
        set count(physical,$vt) 0
    }
    set unknown_masters {}
    set physical_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr count(macro)
            continue
        }
        if {[is_physical $master]} {
            set kind physical
            dict incr physical_masters [$master getType]
        } else {
            set kind standard
        }
        incr count($kind)
        set name [$master getName]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] && [info exists threshold_of($suffix)]} {
            incr count($kind,$threshold_of($suffix))
        } else {
            incr count(unknown)
            dict incr unknown_masters $name
        }
    }
    odb::dbDatabase_destroy $db

    # Report
    set standard $count(standard)
    set all [expr {$standard + $count(physical)}]
    puts "$level ($path)"
    puts [format "  standard cells (logic, sequential and clock, without fill, tap and decap): %d" $standard]
    puts [format "  fill, tap and decap cells: %d %s" $count(physical) [expr {$count(physical) ? "([join $physical_masters])" : ""}]]
    puts [format "  macros: %d" $count(macro)]
    foreach vt $thresholds {
        set with [expr {$count(standard,$vt) + $count(physical,$vt)}]
        puts [format "  %-4s %7d of standard cells (%5s%%), %7d with fill, tap and decap (%5s%%)" \
            $vt $count(standard,$vt) [percent $count(standard,$vt) $standard] $with [percent $with $all]]
    }
    dict for {name number} $unknown_masters {
        puts "  threshold not known: $name ($number)"
    }

    # Judge
    if {$standard == 0} {
        judge "$level standard_cells" 0 ">0" 0
        continue
    }
    set share [expr {100.0 * $count(standard,RVT) / $standard}]
    judge "$level rvt_share" [percent $count(standard,RVT) $standard]% ">=$rvt_least%" [expr {$share >= $rvt_least}]
    set slvt [expr {$count(standard,SLVT) + $count(physical,SLVT)}]
    judge "$level slvt_instances" $slvt 0 [expr {$slvt == 0}]
    judge "$level unknown_threshold" $count(unknown) 0 [expr {$count(unknown) == 0}]
}

if {$failures} {
    puts "check cells: FAIL ($failures)"
    exit 1
}
puts "check cells: PASS"
