# South edge, west to east: lanes 0 and 1, control, lanes 2 and 3. A lane's
# fill and result bits are interleaved, so its three wires of a bit sit together.

set lane_width 32
proc lane_pins {lane width} {
    set names {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend names "fill_a_data\[$bit\]" "fill_b_data\[$bit\]" "res_data\[$bit\]"
    }
    return $names
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set control_west [concat fill_a_valid [bus fill_a_addr 7] fill_b_valid [bus fill_b_addr 7] \
    rst_n scan_en [bus scan_in 2]]
set control_east [concat [bus scan_out 2] drain_valid [bus drain_addr 7] [bus drain_op 2] \
    [bus drain_fmt 2] res_valid]

set order [concat [lane_pins 0 $lane_width] [lane_pins 1 $lane_width] \
    $control_west clk $control_east \
    [lane_pins 2 $lane_width] [lane_pins 3 $lane_width]]

set die [$block getDieArea]
set edge_lx [expr {[$die xMin] / double($dbu) + $pin_edge_clearance}]
set edge_ux [expr {[$die xMax] / double($dbu) - $pin_edge_clearance}]
set step [expr {($edge_ux - $edge_lx) / [llength $order]}]
set index 0
foreach name $order {
    set x [expr {$edge_lx + ($index + 0.5) * $step}]
    set x [expr {$m5_track_offset + round(($x - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
}
