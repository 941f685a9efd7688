# Design repair and legal placement, and the placed DEF for the early sign-off

source [file join [file dirname [info script]] open.tcl]
load_stage 8_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $build_dir/reports/9_legalize.rpt
report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
puts [exec head -4 $report]

save_stage 9_legalize
write_def $build_dir/9_legalize.def
