# CI checks on a stage's database: constraints, memories and supplies
#
# Environment: CONFIG (the level's config.tcl), STAGE. Every finding is
# printed as a "check" line, and any failure ends the session with an error.

source $::env(CONFIG)
source [file join [file dirname [info script]] load.tcl]

set failures {}
proc verdict {name findings} {
    global failures
    if {[llength $findings]} {
        puts "check $name: FAIL"
        foreach finding [lrange $findings 0 19] {
            puts "  $finding"
        }
        if {[llength $findings] > 20} {
            puts "  and [expr {[llength $findings] - 20}] more"
        }
        lappend failures $name
    } else {
        puts "check $name: pass"
    }
}

load_stage $::env(STAGE)
read_views

# Constraints: a name that matches nothing stops read_constraints
if {[catch {read_constraints $sdc_file $free_ports} message]} {
    verdict sdc [split $message \n]
    error "check_stage: constraints could not be read"
}
verdict sdc {}

# Every endpoint constrained, every register clocked, no loop
set_wire_parasitics
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
set findings {}
foreach line [split $report \n] {
    if {[string trim $line] ne ""} {
        lappend findings [string trim $line]
    }
}
verdict constrained $findings

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# Memories: placed, fixed, inside the core, on the grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set findings {}
if {![llength $macros]} {
    lappend findings "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend findings "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend findings "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend findings "$name overlaps [$other getName]"
        }
    }
}
verdict macros $findings

# Supplies: every supply pin on a supply net, and every memory's rails reached by a via
set findings {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            lappend findings "[$inst getName] has no $net_name via onto its pins"
        }
    }
}
foreach net_name {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net_name -floorplanning} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        lappend findings "check_power_grid $net_name: $message"
    }
}
verdict supplies $findings

if {[llength $failures]} {
    error "check_stage: [join $failures {, }] failed"
}
puts "check_stage: all passed"
