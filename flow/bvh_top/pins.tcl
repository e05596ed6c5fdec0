# bvh_top pins, sourced by the floorplan

proc port_names {patterns} {
    global block
    set names {}
    foreach term [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# Pins on a side edge, one every pin_pitch from y_first upwards, each on an
# M4 track (offset 0.012, pitch 0.048)
proc edge_pins {names side y_first} {
    global die_width edge_layer pin_pitch pin_length
    set x [expr {$side eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
    set y $y_first
    foreach name $names {
        set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer $edge_layer -location [list $x $track] \
            -pin_size [list $pin_length 0.024] -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
    }
    return $y
}

set spine_middle [expr {$spine_y + $spine_height / 2.0}]
set stream_in [port_names {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}]
set stream_out [port_names {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready}]
set register [port_names {s_axil_*}]
set scan [port_names {scan_in* scan_out* scan_en test_mode}]
set group_gap 2.0

# West edge: scan below the spine, input stream on it, registers above
set y [expr {$spine_middle - [llength $stream_in] * $pin_pitch / 2.0}]
set top [edge_pins $stream_in west $y]
edge_pins $register west [expr {$top + $group_gap}]
edge_pins $scan west [expr {$y - $group_gap - [llength $scan] * $pin_pitch}]

# East edge: output stream on the spine
edge_pins $stream_out east [expr {$spine_middle - [llength $stream_out] * $pin_pitch / 2.0}]

# Clocks and resets on the south edge under the west column, 6 um apart on
# M5 tracks (offset 0.012, pitch 0.048)
set x [expr {$core_x + 4.0}]
foreach name {core_clk ctrl_clk core_rst_n ctrl_rst_n} {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $corner_layer -location [list $track [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x + 6.0}]
}

# Every port placed
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no pin"
    }
}
