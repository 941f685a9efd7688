# Portrait slice ECO settings, a round on the portrait's frozen base

set setup_margin 10
set hold_margin 2

# Only the moves that the revision allows: sizes, threshold voltages and
# buffers. No pin swaps or rebuilt logic, no copies of gates, no buffers taken
# out, and not the finish that may change the clock tree.
set setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}

# Ends that meet hold narrowly are padded as well, as in the landscape slice's round
set hold_options {}

set slvt_limit 28
set touched_limit 4
