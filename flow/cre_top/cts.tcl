# Top clock structure: trunk to the centre, branches from there, balanced at the registers

set slice_axis x
source [file join $flow_dir cre_top clock_start.tcl]

# Geometry
set core [$block getCoreArea]
set slice_bottom [[[$block findInst [lindex $slices 0]] getBBox] yMin]
set trunk_y [expr {$slice_bottom - round(([lindex $macro_halo 1] + 2 * $row_height) * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {max([$pin_box xMax], [$core xMin])}]

# Trunk
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 65.0
set segments [expr {max(1, int(ceil(($centre_x - $pin_x) / ($trunk_step * $dbu))))}]
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
    set x [expr {$pin_x + $index * ($centre_x - $pin_x) / double($segments)}]
    set net [add_buffer $trunk_buffer clk_trunk_$index $net $x $trunk_y]
}
set centre_net $net
puts "trunk of [expr {$segments + 1}] buffers to x [expr {$centre_x / double($dbu)}] at y [expr {$trunk_y / double($dbu)}]"

# Slices: the branch halves at each level, and a pair of gates under their
# slice pins shares one buffer between them
proc slice_branch {net gates name} {
    global trunk_buffer trunk_y
    if {[llength $gates] <= 2} {
        foreach entry $gates {
            lassign $entry gate pin x
            [$gate findITerm CLK] connect $net
            place_at $gate $x $trunk_y
        }
        return
    }
    set half [expr {[llength $gates] / 2}]
    set side 0
    foreach part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] {
        set x [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2.0}]
        set below [add_buffer $trunk_buffer ${name}_$side $net $x $trunk_y]
        slice_branch $below $part ${name}_$side
        incr side
    }
}

set slice_root [add_buffer $trunk_buffer clk_slice_root $centre_net $centre_x $trunk_y]
slice_branch $slice_root $slice_gates clk_slice

set branch_root [list $centre_x $trunk_y]
source [file join $flow_dir cre_top clock_finish.tcl]
