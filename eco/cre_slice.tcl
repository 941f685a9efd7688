# Slice ECO settings

# The layout's extraction reads setup about 16 ps below sign-off's, so a
# small margin over it is enough
set setup_margin 10
set hold_margin 2

set slvt_limit 28
set touched_limit 4
