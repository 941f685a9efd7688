# Portrait top ECO settings

# The four placements are timed with the portrait slice's ECO views
set block_views [file join [file dirname $base_dir] cre_slice_portrait eco views]
set block_lefs [list [file join $block_views cre_slice_portrait.lef]]
set block_liberty_files [list [file join $block_views cre_slice_portrait_ss.lib]]

set setup_margin 10
set hold_margin 2

# Only the moves that the revision allows, as at the slice
set setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}

# Only ends that miss hold are repaired, as in the landscape top's round
set hold_options $pnr_hold_missed_only

set slvt_limit 28
set touched_limit 4
