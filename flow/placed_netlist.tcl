# Placed netlist of a level, its estimated parasitics and its own slack, for flat timing

source [file join [file dirname [info script]] open.tcl]
load_stage 9_legalize
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
estimate_parasitics -placement -spef_file $out_dir/$level.spef
write_verilog $out_dir/$level.v
puts "wrote $out_dir/$level.v and $out_dir/$level.spef"

# Drivers left without parasitics here (constants, ideal clocks, open outputs)
# bound those that flat timing may find
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in: $annotation"
}
puts "$unannotated drivers without parasitics"

# Own slack, the top's with the slice views
with_output_to_variable worst {report_worst_slack -max}
with_output_to_variable total {report_tns -max}
if {![regexp {worst slack (?:max )?(-?[0-9.]+)} $worst -> wns] || ![regexp {tns (?:max )?(-?[0-9.]+)} $total -> tns]} {
    error "no slack in: $worst $total"
}
set handle [open $out_dir/$level.figures w]
puts $handle "unannotated $unannotated"
puts $handle "setup_wns $wns"
puts $handle "setup_tns $tns"
close $handle
puts "setup WNS $wns ps, TNS $tns ps"
