# Outline: the slice row along the north edge above the strip, in a 3:1 die.
# The strip starts as tall as its tallest SRAM column and grows by rows until
# the ends of the slice row are wide enough for rows and the strip holds its
# cells and SRAMs at the target density.

source $flow_dir/cre_top/slice_row.tcl

set slice_master [$db findMaster cre_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set queue_master [$db findMaster fakeram7_128x64]
set tag_master [$db findMaster fakeregfile_128x64]
set queue_column [expr {2 * [$queue_master getHeight] / double($dbu) + $queue_gap}]
set tag_column [expr {[$tag_master getHeight] / double($dbu)}]
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]

set strip_area [expr {$cell_area + $macro_area - $slice_count * $slice_width * $slice_height}]
set strip_height [expr {max($queue_column, $tag_column) + $halo_y}]
while {1} {
    set core_height [expr {$slice_height + $strip_height}]
    set core_width [expr {($core_height + 2 * $core_margin) / $aspect_ratio - 2 * $core_margin}]
    lassign [slice_row $core_width $slice_width $slice_count $max_channel] ends channel
    set room [expr {$core_width * $strip_height + 2 * $ends * $slice_height}]

    # The first slice moves up to an M5 track and the end rows shrink to whole
    # sites, so the ends keep one of each in hand. Without it tapcell dropped
    # rows that came out at 14.04 um.
    set end_row [expr {$ends - $halo_x - $m5_track_pitch - $site_width}]
    set fits [expr {$channel >= 0 && ($ends == 0 || $end_row >= $min_row_width)}]
    if {$fits && $strip_area <= $utilization * $room} {
        break
    }
    set strip_height [expr {$strip_height + $row_height}]
}
puts [format "strip %.2f um tall, slice row ends %.2f um, channels %.2f um, strip density %.0f%%" \
    $strip_height $ends $channel [expr {100 * $strip_area / $room}]]
