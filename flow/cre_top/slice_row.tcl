# Slice row: the placements in order, and channels up to the limit with the rest of the width at both ends

proc slice_row {core_width slice_width count max_channel} {
    set free [expr {$core_width - $count * $slice_width}]
    if {$free <= ($count - 1) * $max_channel} {
        return [list 0.0 [expr {$free / ($count - 1)}]]
    }
    return [list [expr {($free - ($count - 1) * $max_channel) / 2.0}] $max_channel]
}

proc slice_names {} {
    set names {}
    foreach cell [get_cells -filter "ref_name == cre_slice" u_slice*] {
        lappend names [get_full_name $cell]
    }
    return [lsort -dictionary $names]
}
