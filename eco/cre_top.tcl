# Top ECO settings

# The four placements are timed with the slice's ECO views
set block_views [file join [file dirname $base_dir] cre_slice eco views]
set block_lefs [list [file join $block_views cre_slice.lef]]
set block_liberty_files [list [file join $block_views cre_slice_ss.lib]]

set setup_margin 10
set hold_margin 2

# Setup repair makes no copies of gates, and leaves out the finish that may
# change the clock tree
set setup_options {-skip_gate_cloning -skip_last_gasp}

# Only ends that miss hold are repaired. Padding every narrow end took 1,574
# buffers on the base layout, 5.1% of the instances with fillers counted.
set hold_options $pnr_hold_missed_only

set slvt_limit 28
set touched_limit 4
