# Macro placement, keep-outs and taps

source [file join [file dirname [info script]] open.tcl]
load_stage 1_floorplan
load_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/$level/macros.tcl

# Rows are cut back by the halo around every macro, which keeps cells out of it
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] \
    -halo_width_y [lindex $macro_halo 1] \
    -row_min_width $min_row_width

save_stage 2_macros
