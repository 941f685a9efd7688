# Slices along the north edge, the descriptor queue against the west edge and
# the tag table just east of the centre pins, both flush with the south edge

source $flow_dir/cre_top/slice_row.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc find_macro {master pattern} {
    set matches [get_cells -hierarchical -filter "ref_name == $master" $pattern]
    if {[llength $matches] != 1} {
        error "expected one $master matching $pattern, found [llength $matches]"
    }
    return [get_full_name $matches]
}

# Macros start on a track step, so their pins sit on tracks
proc up_to_step {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Slices
set slices [slice_names]
if {[llength $slices] != $slice_count} {
    error "expected $slice_count slices, found [llength $slices]"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
lassign [slice_row [expr {$core_ux - $core_lx}] $slice_width $slice_count $max_channel] ends channel

# The step between slices rounds down to keep channels within the limit
set x [up_to_step [expr {$core_lx + $ends}] $m5_track_pitch]
set step [expr {floor(($slice_width + $channel) / $m5_track_pitch + 1e-9) * $m5_track_pitch}]
foreach slice $slices {
    place_macro -macro_name $slice -location [list $x [expr {$core_uy - $slice_height}]] \
        -orientation R0 -exact
    set x [expr {$x + $step}]
}

# Descriptor queue, low half below high, pins facing east into the strip.
# The halves stand two M4 tracks apart. Abutted, the upper half's first pin
# lay 48 nm above the lower half's M4 obstruction, where wide metal needs 72 nm,
# and one track apart the two obstructions broke the same rule.
set y [up_to_step $core_ly $m4_track_pitch]
foreach half {low high} {
    set name [find_macro fakeram7_128x64 *u_desc_${half}*]
    place_macro -macro_name $name -location [list $core_lx $y] -orientation MY -exact
    set y [expr {$y + [[[$block findInst $name] getMaster] getHeight] / double($dbu) + $queue_gap}]
}

# Tag table upright, pins facing west toward the centre pins and the sequencer
set centre [expr {($core_lx + $core_ux) / 2}]
set name [find_macro fakeregfile_128x64 *u_tag*]
set x [expr {$centre + $centre_pin_span / 2 + [lindex $macro_halo 0]}]
place_macro -macro_name $name -location [list $x [up_to_step $core_ly $m4_track_pitch]] \
    -orientation R0 -exact
