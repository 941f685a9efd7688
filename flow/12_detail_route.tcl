# Detailed route, its checks, and timing on extracted parasitics

source [file join [file dirname [info script]] open.tcl]
load_stage 11_global_route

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

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/12_drc.rpt

# Checks of the routed nets
set fh [open $build_dir/reports/12_drc.rpt]
set violations [regexp -all -line {^violation type} [read $fh]]
close $fh
set report $build_dir/reports/12_detail_route.rpt
set fh [open $report w]
puts $fh "router violations $violations"
puts $fh "antenna violations [check_antennas]"
puts $fh "wiring faults [check_wiring]"
close $fh

save_stage 12_detail_route

# The extraction drops the router's patches, so it comes after the save
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set fh [open $report a]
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
puts [exec head -9 $report]
