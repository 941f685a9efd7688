# Routing guides of the global route, for the congestion map

source [file join [file dirname [info script]] open.tcl]
load_stage 11_global_route
write_guides $::env(GUIDES)
