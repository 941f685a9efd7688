# First global placement, which gives the scan stitch its flop locations

source [file join [file dirname [info script]] open.tcl]
load_stage 5_scan_swap
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density

save_stage 6_place_first
