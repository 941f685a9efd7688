# Top clock structure: trunk north along the strip's west side to the middle
# of the column, branches from there, balanced at the registers

set slice_axis y
source [file join $flow_dir cre_top clock_start.tcl]

# Geometry. The trunk starts above the descriptor queue, which stands on the
# south edge where the trunk runs.
set core [$block getCoreArea]
set slice_east [[[$block findInst [lindex $slices 0]] getBBox] xMax]
set trunk_x [expr {$slice_east + round(([lindex $macro_halo 0] + 1.0) * $dbu)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {max([$pin_box yMax], [$core yMin])}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] <= $trunk_x && [$box xMax] >= $trunk_x
        && [$box yMax] < $centre_y} {
        set pin_y [expr {max($pin_y, [$box yMax] + round([lindex $macro_halo 1] * $dbu))}]
    }
}

# Trunk
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 65.0
set segments [expr {max(1, int(ceil(($centre_y - $pin_y) / ($trunk_step * $dbu))))}]
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
    set y [expr {$pin_y + $index * ($centre_y - $pin_y) / double($segments)}]
    set net [add_buffer $trunk_buffer clk_trunk_$index $net $trunk_x $y]
}
set centre_net $net
puts "trunk of [expr {$segments + 1}] buffers to y [expr {$centre_y / double($dbu)}] at x [expr {$trunk_x / double($dbu)}]"

# Slices: the branch halves at each level, and a pair of gates beside their
# slice pins shares one buffer between them
proc slice_branch {net gates name} {
    global trunk_buffer trunk_x
    if {[llength $gates] <= 2} {
        foreach entry $gates {
            lassign $entry gate pin y
            [$gate findITerm CLK] connect $net
            place_at $gate $trunk_x $y
        }
        return
    }
    set half [expr {[llength $gates] / 2}]
    set side 0
    foreach part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] {
        set y [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2.0}]
        set below [add_buffer $trunk_buffer ${name}_$side $net $trunk_x $y]
        slice_branch $below $part ${name}_$side
        incr side
    }
}

set slice_root [add_buffer $trunk_buffer clk_slice_root $centre_net $trunk_x $centre_y]
slice_branch $slice_root $slice_gates clk_slice

set branch_root [list $trunk_x $centre_y]
source [file join $flow_dir cre_top clock_finish.tcl]
