# Bump feed points for the top's IR analysis, printed as the [power] table of
# its sign-off configuration (environment: ODB, PITCH in um)
#
# The cluster's bumps stand on a square grid over the whole outline, each
# rail on its own grid, offset by half a pitch from the other. Each bump
# feeds the nearest M9 strap of its net, at the point under the bump.

read_db $::env(ODB)
set block [ord::get_db_block]
set pitch $::env(PITCH)
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc strap_boxes {net_name layer_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    if {![llength $boxes]} {
        error "net $net_name has no $layer_name straps"
    }
    return $boxes
}

# The point on a box nearest to (x, y), on its centre line
proc nearest_point {boxes x y} {
    set best ""
    set best_distance 1e30
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x2 - $x1 < $y2 - $y1} {
            set px [expr {($x1 + $x2) / 2.0}]
            set py [expr {min(max($y, $y1), $y2)}]
        } else {
            set px [expr {min(max($x, $x1), $x2)}]
            set py [expr {($y1 + $y2) / 2.0}]
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

puts "\[power\]"
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
    set boxes [strap_boxes $net M9]
    set points {}
    for {set x [expr {$pitch / 2.0 + $offset}]} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$pitch / 2.0 + $offset}]} {$y < $height} {set y [expr {$y + $pitch}]} {
            lassign [nearest_point $boxes $x $y] px py
            lappend points [format {["M9", %.3f, %.3f]} $px $py]
        }
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
