# Power grid

source [file join [file dirname [info script]] open.tcl]
load_stage 3_pins
set block [ord::get_db_block]

source $flow_dir/$level/pdn.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 4_pdn
