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

# Paths into and out of the hardened blocks, timed by their views
foreach lef $block_lefs {
    set master [file rootname [file tail $lef]]
    set blocks [get_cells -filter "ref_name == $master" *]
    if {[llength $blocks] == 0} {
        error "no instance of $master"
    }
    set block_report $build_dir/reports/9_legalize_$master.rpt
    set inputs [get_pins -of_objects $blocks -filter "direction == input"]
    report_checks -path_delay max -to $inputs -group_path_count 20 -format end > $block_report
    report_checks -path_delay max -from $blocks -group_path_count 20 -format end >> $block_report
    report_checks -path_delay max -to $inputs -fields {slew cap fanout} >> $block_report
    report_checks -path_delay max -from $blocks -fields {slew cap fanout} >> $block_report
}

save_stage 9_legalize
write_def $build_dir/9_legalize.def
