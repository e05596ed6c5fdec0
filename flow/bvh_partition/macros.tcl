# Memory row along the south edge

proc memories {master pattern} {
    set found {}
    foreach inst [cells_of_master $master] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set leaf_stores [memories fakeram_256x64 $leaf_store_pattern]
set node_stores [memories fakeram_256x64 $node_store_pattern]
set pending_store [memories fakeregfile_128x64 *]
if {[llength $leaf_stores] != 3 || [llength $node_stores] != 3 || [llength $pending_store] != 1} {
    error "expected 3 leaf, 3 node and 1 pending store, found\
        [llength $leaf_stores], [llength $node_stores] and [llength $pending_store]"
}

# West to east: leaf stores where the leaves arrive, then the node stores
# around the pending store, beside the exchange logic.
# fakeram pins all sit on the west edge in R0, so the stores stand in pairs
# that face each other across a pin channel: MY (pins east) then R0 (pins
# west). A pair's backs are two halos apart, which leaves no row between them.
set memory_row [list \
    [lindex $leaf_stores 0] MY [lindex $leaf_stores 1] R0 \
    [lindex $leaf_stores 2] MY [lindex $node_stores 0] R0 \
    $pending_store MY [lindex $node_stores 1] R0 \
    [lindex $node_stores 2] MY]

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set grid [expr {round(0.432 * $units)}]
set x [$core xMin]
set y [$core yMin]
foreach {inst orient} $memory_row {
    set x [expr {(($x + $grid - 1) / $grid) * $grid}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {[[$inst getBBox] xMax] + round(($orient eq "MY" ? $pin_channel : 2 * $macro_halo) * $units)}]
    puts [format "memory %-40s %s at %.3f %.3f" [$inst getName] $orient \
        [expr {[[$inst getBBox] xMin] / double($units)}] [expr {$y / double($units)}]]
}

# The last store faces the core's east edge, whose channel must be about as wide as the others
set last [lindex $memory_row end-1]
set east_channel [expr {([$core xMax] - [[$last getBBox] xMax]) / double($units)}]
puts [format "east channel %.2f um" $east_channel]
if {$east_channel < 0.8 * $pin_channel} {
    error "memory row leaves [format %.2f $east_channel] um at the east edge, under 80% of the pin channel"
}
