# Timing-driven global placement of the stitched netlist

source [file join [file dirname [info script]] open.tcl]
load_stage 7_scan_stitch
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# Every endpoint timed and every constraint matched, before timing is trusted
check_setup -verbose

estimate_parasitics -placement
set report $build_dir/reports/8_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
puts [exec head -3 $report]

save_stage 8_place
