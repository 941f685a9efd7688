# Slice ECO settings

# The layout's extraction reads setup about 16 ps below sign-off's, so a
# small margin over it is enough
set setup_margin 10
set hold_margin 2

# Setup repair makes no copies of gates, and leaves out the finish that may
# change the clock tree
set setup_options {-skip_gate_cloning -skip_last_gasp}

# Ends that meet hold narrowly are padded as well (the repair's default). The
# slice's inputs face the strip's registers, and hold across the boundary reads
# a few ps worse in flat timing than at the slice alone.
set hold_options {}

set slvt_limit 28
set touched_limit 4
