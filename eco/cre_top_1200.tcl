# Top ECO settings of the 1.20 GHz grade, a round on the 1.15 GHz revision

# The four placements are timed with the slice's views of this grade
set block_views [file join [file dirname $base_dir] cre_slice eco_1200 views]
set block_lefs [list [file join $block_views cre_slice.lef]]
set block_liberty_files [list [file join $block_views cre_slice_ss.lib]]

set setup_margin 15
set hold_margin 2

# Only the moves that the grade allows: sizes, threshold voltages and
# buffers. No pin swaps or rebuilt logic, no copies of gates, no buffers taken
# out, and not the finish that may change the clock tree.
set setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}

# Only ends that miss hold are repaired, as in the 1.15 GHz round
set hold_options $pnr_hold_missed_only

set slvt_limit 28

# The 1.15 GHz round changed nothing at the top
set touched_limit 4
