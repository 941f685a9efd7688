# Abstract of the placed slice for the top's floorplan

source [file join [file dirname [info script]] open.tcl]
load_stage 13_finish

# The slice owns every layer up to its supply pins, so each is closed over the whole block
file mkdir [file dirname $::env(ABSTRACT)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
