# Slice ECO settings of the 1.20 GHz grade, a round on the 1.15 GHz revision

# The layout's extraction reads setup about 16 ps below sign-off's at the
# slice. The round aims 15 ps over it, so that flat timing, which reads the
# slice's own paths with the same extraction, keeps a margin as well.
set setup_margin 15
set hold_margin 2

# Only the moves that the grade allows: sizes, threshold voltages and
# buffers. No pin swaps or rebuilt logic, no copies of gates, no buffers taken
# out, and not the finish that may change the clock tree.
set setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}

# Ends that meet hold narrowly are padded as well, as in the 1.15 GHz round
set hold_options {}

set slvt_limit 28

# The 1.15 GHz round touched 1.17% of the slice's instances (taps and fillers
# counted), so this round alone may touch 2.8% of the cells it starts from;
# the touched count against the base judges both rounds together.
set touched_limit 2.8
