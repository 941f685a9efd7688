# Slice column: the placements from south to north, and the slice step that keeps channels within the limit

proc slice_names {} {
    global slice_cell
    set names {}
    foreach cell [get_cells -filter "ref_name == $slice_cell" u_slice*] {
        lappend names [get_full_name $cell]
    }
    return [lsort -dictionary $names]
}

# Slice pins sit on the slice's own M4 tracks, so each slice starts on the top's M4 step
proc slice_step {slice_height} {
    global max_channel m4_track_pitch
    return [expr {floor(($slice_height + $max_channel) / $m4_track_pitch + 1e-9) * $m4_track_pitch}]
}

proc up_to_step {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
