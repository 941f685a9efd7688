# East edge: each slice's 384 data bits right beside it, interleaved by bit,
# and the request, header and credit pins on the channel between slices 1
# and 2. South edge: clocks, resets, AHB-Lite and scan, from the queue's west
# side westward below the slice column.

source $flow_dir/cre_top_portrait/column.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[[$block getDieArea] xMax] / double($dbu)}]
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc ports {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spreads pins evenly over a stretch of the east edge, stepping over the blocked spans
proc spread {names y1 y2 blocked} {
    global pin_layer die_ux m4_track_offset m4_track_pitch
    set free {}
    set start $y1
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span b1 b2
        if {$b2 <= $start || $b1 >= $y2} {
            continue
        }
        if {$b1 > $start} {
            lappend free [list $start $b1]
        }
        set start [expr {max($start, $b2)}]
    }
    if {$start < $y2} {
        lappend free [list $start $y2]
    }
    set length 0.0
    foreach stretch $free {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set step [expr {$length / [llength $names]}]
    if {$step < 2 * $m4_track_pitch} {
        error [format "%d pins on %.2f um of the east edge, %.3f um apart" [llength $names] $length $step]
    }
    set index 0
    foreach name $names {
        set along [expr {($index + 0.5) * $step}]
        foreach stretch $free {
            lassign $stretch s1 s2
            if {$along <= $s2 - $s1} {
                break
            }
            set along [expr {$along - ($s2 - $s1)}]
        }
        set y [expr {$s1 + $along}]
        set y [expr {$m4_track_offset + round(($y - $m4_track_offset) / $m4_track_pitch) * $m4_track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $die_ux $y] -force_to_die_boundary
        incr index
    }
}

# Macros on the east or south core edge keep pins out of their span
set east_blocked {}
set south_west $core_lx
set south_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $slice_cell} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[[$block getCoreArea] xMax] / double($dbu) - $x2 < 0.05} {
        lappend east_blocked [list [expr {$y1 - $halo_y}] [expr {$y2 + $halo_y}]]
    }
    if {$y1 - $core_ly < 0.05} {
        set south_east [expr {min($south_east, $x1 - $halo_x)}]
    }
}

# Centre group on the channel between slices 1 and 2
set slices [slice_names]
set slice1 [[$block findInst [lindex $slices 1]] getBBox]
set slice2 [[$block findInst [lindex $slices 2]] getBBox]
set centre [expr {([$slice1 yMax] + [$slice2 yMin]) / 2.0 / $dbu}]
set centre_y1 [expr {$centre - $centre_pin_span / 2}]
set centre_y2 [expr {$centre + $centre_pin_span / 2}]
set centre_pins [concat req_valid req_write req_peer [bus req_addr 64] [bus req_tag 7] req_credit req_done \
    rtn_valid [bus rtn_tag 7] rtn_credit \
    prx_valid [bus prx_chunk 5] [bus prx_beat 2] prx_credit prx_push_credit \
    wr_valid]
spread $centre_pins $centre_y1 $centre_y2 $east_blocked

# Data groups beside their slices
set slice_bits 128
foreach slice $slices {
    set k [string range $slice [string length u_slice] end]
    set box [[$block findInst $slice] getBBox]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set names {}
    for {set bit [expr {$k * $slice_bits}]} {$bit < ($k + 1) * $slice_bits} {incr bit} {
        lappend names "rtn_data\[$bit\]" "prx_data\[$bit\]" "wr_data\[$bit\]"
    }
    spread $names $y1 $y2 [concat $east_blocked [list [list $centre_y1 $centre_y2]]]
}

# South edge on M5 tracks, clk nearest the strip
set south_pins [concat clk rst_n hclk hresetn [ports ahb_*] scan_en [bus scan_in 12] [bus scan_out 12]]
set step [expr {$pin_pitch_tracks * $m5_track_pitch}]
set x [expr {$m5_track_offset + floor(($south_east - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch}]
foreach name $south_pins {
    if {$x < $core_lx} {
        error "the south edge has no room left for $name"
    }
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x - $step}]
}
