# South edge: each slice's 384 data bits right below it, interleaved by bit, and
# the request, header and credit pins at the centre. West edge: clocks, resets,
# AHB-Lite and scan, from the strip's north edge upward.

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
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

# Spreads pins evenly over a stretch of the south edge, stepping over the blocked spans
proc spread {names x1 x2 blocked} {
    global pin_layer m5_track_offset m5_track_pitch
    set free {}
    set start $x1
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span b1 b2
        if {$b2 <= $start || $b1 >= $x2} {
            continue
        }
        if {$b1 > $start} {
            lappend free [list $start $b1]
        }
        set start [expr {max($start, $b2)}]
    }
    if {$start < $x2} {
        lappend free [list $start $x2]
    }
    set length 0.0
    foreach stretch $free {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set step [expr {$length / [llength $names]}]
    if {$step < 2 * $m5_track_pitch} {
        error [format "%d pins on %.2f um of the south edge, %.3f um apart" [llength $names] $length $step]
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
        set x [expr {$s1 + $along}]
        set x [expr {$m5_track_offset + round(($x - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
        incr index
    }
}

# Macros on the south or west core edge keep pins out of their span
set south_blocked {}
set west_top $core_ly
source $flow_dir/cre_top/slice_row.tcl
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {$y1 - $core_ly < 0.05} {
        lappend south_blocked [list [expr {$x1 - $halo_x}] [expr {$x2 + $halo_x}]]
    }
    if {$x1 - $core_lx < 0.05} {
        set west_top [expr {max($west_top, $y2 + $halo_y)}]
    }
}

# Centre group
set centre [expr {($core_lx + $core_ux) / 2}]
set centre_x1 [expr {$centre - $centre_pin_span / 2}]
set centre_x2 [expr {$centre + $centre_pin_span / 2}]
set centre_pins [concat req_valid req_write req_peer [bus req_addr 64] [bus req_tag 7] req_credit req_done \
    rtn_valid [bus rtn_tag 7] rtn_credit \
    prx_valid [bus prx_chunk 5] [bus prx_beat 2] prx_credit prx_push_credit \
    wr_valid]
spread $centre_pins $centre_x1 $centre_x2 $south_blocked

# Data groups below their slices
set slice_bits 128
foreach slice [slice_names] {
    set k [string range $slice [string length u_slice] end]
    set box [[$block findInst $slice] getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set names {}
    for {set bit [expr {$k * $slice_bits}]} {$bit < ($k + 1) * $slice_bits} {incr bit} {
        lappend names "rtn_data\[$bit\]" "prx_data\[$bit\]" "wr_data\[$bit\]"
    }
    spread $names $x1 $x2 [concat $south_blocked [list [list $centre_x1 $centre_x2]]]
}

# West edge on M4 tracks
set west_pins [concat clk rst_n hclk hresetn [ports ahb_*] scan_en [bus scan_in 12] [bus scan_out 12]]
set step [expr {$pin_pitch_tracks * $m4_track_pitch}]
set y [expr {$m4_track_offset + ceil(($west_top - $m4_track_offset) / $m4_track_pitch) * $m4_track_pitch}]
foreach name $west_pins {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
}
