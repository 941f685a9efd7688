# Global route, and timing repair on its parasitics

source [file join [file dirname [info script]] open.tcl]
load_stage 10_cts

# Fast corner beside the slow one
set fast_liberty_files [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]
set fast_block_files [lmap lib $block_liberty_files {regsub {_ss\.lib$} $lib _ff.lib}]
foreach lib [concat $fast_liberty_files $fast_block_files] {
    if {$lib ni $liberty_files && $lib ni $block_liberty_files} {
        read_liberty $lib
    }
}
define_scene ss -liberty [concat $liberty_files $block_liberty_files]
define_scene ff -liberty [concat $fast_liberty_files $fast_block_files]

set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -verbose -congestion_report_file $build_dir/reports/11_congestion.rpt

# Repair on the routes, to the faster revision's period as after the tree, then
# route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose

# Figures after repair
estimate_parasitics -global_routing
set report $build_dir/reports/11_global_route.rpt
set fh [open $report w]
foreach scene {ss ff} {
    foreach side {max min} {
        set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
        puts $fh [format "%s %s worst slack %.1f ps, total negative %.1f ps" $scene $side [expr {$worst * 1e12}] [expr {$total * 1e12}]]
    }
}
foreach clock [all_clocks] {
    puts $fh [format "%s mean register arrival at ss %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock] ss]]
}
puts $fh "instances [llength [[ord::get_db_block] getInsts]]"
close $fh
report_clock_latency -scenes ss >> $report
report_clock_skew -scenes ss >> $report
report_design_area >> $report
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes ff -fields {slew cap fanout} >> $report
puts [exec head -6 $report]

save_stage 11_global_route
