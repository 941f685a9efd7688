# East edge, south to north: lanes 0 and 1, control, clk, control, lanes 2
# and 3. A lane's fill and result bits are interleaved, so its three wires of
# a bit sit together.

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

set lane_width 32
set control_south [concat fill_a_valid [bus fill_a_addr 7] fill_b_valid [bus fill_b_addr 7] \
    rst_n scan_en [bus scan_in 2]]
set control_north [concat [bus scan_out 2] drain_valid [bus drain_addr 7] [bus drain_op 2] \
    [bus drain_fmt 2] res_valid]
set order [concat [lane_pins 0 $lane_width] [lane_pins 1 $lane_width] \
    $control_south clk $control_north \
    [lane_pins 2 $lane_width] [lane_pins 3 $lane_width]]

set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set edge_ly [expr {[$die yMin] / double($dbu) + $pin_edge_clearance}]
set edge_uy [expr {[$die yMax] / double($dbu) - $pin_edge_clearance}]
set step [expr {($edge_uy - $edge_ly) / [llength $order]}]
set index 0
foreach name $order {
    set y [expr {$edge_ly + ($index + 0.5) * $step}]
    set y [expr {$m4_track_offset + round(($y - $m4_track_offset) / $m4_track_pitch) * $m4_track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $die_ux $y] -force_to_die_boundary
    incr index
}
