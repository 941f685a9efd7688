# Outline: the slice column against the west core edge and the strip beside
# it, in a 1:3 die. The strip starts as wide as the tag table with rows on
# both sides and grows by sites until the column's south end holds the
# descriptor queue below slice 0 and the strip holds its cells and SRAMs at
# the target density.

set slice_master [$db findMaster $slice_cell]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set queue_master [$db findMaster fakeram7_128x64]
set tag_master [$db findMaster fakeregfile_128x64]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]

# The south end also keeps two rows above the queue's halo for the clock
# trunk's first buffer, and one more for the rounding of the rows
set south_end [expr {$queue_height + $halo_y + 3 * $row_height}]
set column [expr {$slice_count * $slice_height + ($slice_count - 1) * $max_channel}]
set strip_area [expr {$cell_area + $macro_area - $slice_count * $slice_width * $slice_height}]
set strip_width [expr {$tag_width + 2 * ($min_row_width + $halo_x)}]
while {1} {
    set strip_width [expr {ceil($strip_width / $site_width - 1e-9) * $site_width}]
    set core_width [expr {$slice_width + $strip_width}]
    set core_height [expr {($core_width + 2 * $core_margin) * $aspect_ratio - 2 * $core_margin}]
    set ends [expr {$core_height - $column}]
    set room [expr {$strip_width * $core_height + $ends * $slice_width}]
    if {$ends >= $south_end && $strip_area <= $utilization * $room} {
        break
    }
    set strip_width [expr {$strip_width + $site_width}]
}
puts [format "strip %.2f um wide, column ends %.2f um, strip density %.0f%%" \
    $strip_width $ends [expr {100 * $strip_area / $room}]]
