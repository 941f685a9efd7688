# Slices in a column against the west core edge, u_slice0 at the south. The
# descriptor queue stands at the south end of the strip below slice 0, and the
# tag table inside the strip at the block's middle, mirrored to face the
# request pins and their registers.

source $flow_dir/cre_top_portrait/column.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]

proc find_macro {master pattern} {
    set matches [get_cells -hierarchical -filter "ref_name == $master" $pattern]
    if {[llength $matches] != 1} {
        error "expected one $master matching $pattern, found [llength $matches]"
    }
    return [get_full_name $matches]
}

proc macro_size {name} {
    global block dbu
    set master [[$block findInst $name] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Descriptor queue: the halves back to back against the south edge, the low
# half facing west into the rows below slice 0, the high half facing east
# into the rows at the strip's south-east corner
set queue_low [find_macro fakeram7_128x64 *u_desc_low*]
set queue_high [find_macro fakeram7_128x64 *u_desc_high*]
lassign [macro_size $queue_high] queue_width queue_height
set x [expr {$core_ux - $min_row_width - $halo_x - $queue_width}]
set x [expr {floor($x / $site_width) * $site_width}]
set y [up_to_step $core_ly $m4_track_pitch]
place_macro -macro_name $queue_high -location [list $x $y] -orientation MY -exact
place_macro -macro_name $queue_low -location [list [expr {$x - $queue_width}] $y] -orientation R0 -exact
set queue_top [expr {$y + $queue_height}]

# Slices from the top of the queue's halo and the trunk's rows northward
set slices [slice_names]
if {[llength $slices] != $slice_count} {
    error "expected $slice_count slices, found [llength $slices]"
}
lassign [macro_size [lindex $slices 0]] slice_width slice_height
set step [slice_step $slice_height]
set y [up_to_step [expr {$queue_top + $halo_y + 2 * $row_height}] $m4_track_pitch]
if {$y + ($slice_count - 1) * $step + $slice_height > $core_uy + 1e-6} {
    error [format "the slice column ends %.3f um above the core" \
        [expr {$y + ($slice_count - 1) * $step + $slice_height - $core_uy}]]
}
foreach slice $slices {
    place_macro -macro_name $slice -location [list $core_lx $y] -orientation R0 -exact
    set y [expr {$y + $step}]
}

# Tag table centred across the strip and on the channel between slices 1
# and 2, with rows of at least the minimum width on both sides
set tag [find_macro fakeregfile_128x64 *u_tag*]
lassign [macro_size $tag] tag_width tag_height
set strip_lx [expr {$core_lx + $slice_width}]
set x [expr {($strip_lx + $core_ux - $tag_width) / 2}]
set x [expr {floor($x / $site_width) * $site_width}]
if {$x - $strip_lx < $min_row_width + $halo_x || $core_ux - $x - $tag_width < $min_row_width + $halo_x} {
    error [format "the tag table leaves %.2f and %.2f um of strip beside it" \
        [expr {$x - $strip_lx}] [expr {$core_ux - $x - $tag_width}]]
}
set slice1 [[$block findInst [lindex $slices 1]] getBBox]
set slice2 [[$block findInst [lindex $slices 2]] getBBox]
set centre_y [expr {([$slice1 yMax] + [$slice2 yMin]) / 2.0 / $dbu}]
set y [up_to_step [expr {$centre_y - $tag_height / 2}] $m4_track_pitch]
place_macro -macro_name $tag -location [list $x $y] -orientation MY -exact
