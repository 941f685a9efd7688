# Flat setup timing of the placed top with its slices, at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
set flat_dir $::env(FLAT_DIR)
set sdc $::env(SDC)
set report $flat_dir/flat_timing.rpt

source $flow_dir/platform.tcl
set_thread_count 4

foreach level {cre_top cre_slice} {
    foreach kind {v spef unannotated slack} {
        if {![file readable $flat_dir/$level.$kind]} {
            error "missing $flat_dir/$level.$kind"
        }
    }
}
if {![file readable $sdc]} {
    error "missing $sdc"
}

# Netlists and constraints
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $flat_dir/cre_slice.v
read_verilog $flat_dir/cre_top.v
link_design -hier cre_top
read_sdc $sdc

# Parasitics, the slice's once for each placement
set slices {}
foreach cell [get_cells -filter "ref_name == cre_slice" *] {
    lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]: $slices"
}
read_spef $flat_dir/cre_top.spef
foreach slice $slices {
    read_spef -path $slice $flat_dir/cre_slice.spef
}

# Drivers without parasitics may only be those that each level has on its own.
# More would mean a netlist and its parasitics that do not match.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in: $annotation"
}
proc read_figures {path} {
    set handle [open $path]
    set figures [string trim [read $handle]]
    close $handle
    return $figures
}
set allowed [expr {[read_figures $flat_dir/cre_top.unannotated] + [llength $slices] * [read_figures $flat_dir/cre_slice.unannotated]}]
puts "$unannotated drivers without parasitics, $allowed allowed"
if {$unannotated > $allowed} {
    error "$unannotated drivers without parasitics, more than the $allowed of the levels alone"
}

# Registers by level
proc in_slice {name} {
    global slices
    foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
            return 1
        }
    }
    return 0
}
proc split_pins {pins} {
    set top {}
    set slice {}
    foreach pin $pins {
        if {[in_slice [get_full_name $pin]]} {
            lappend slice $pin
        } else {
            lappend top $pin
        }
    }
    return [list $top $slice]
}
lassign [split_pins [all_registers -edge_triggered -clock_pins]] top_clock_pins slice_clock_pins
lassign [split_pins [all_registers -edge_triggered -data_pins]] top_data_pins slice_data_pins
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[get_full_name $pin] eq "$slice/clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend slice_inputs $pin
        } else {
            lappend slice_outputs $pin
        }
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk}} {
        lappend data_inputs $port
    }
}

# Worst and total negative slack over the worst path of each end
proc slack_figures {name args} {
    global report
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        error "no timed paths for $name"
    }
    set worst 1e30
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-14s setup WNS %8.2f ps" $name $worst]
    puts [format "%-14s setup TNS %8.2f ps, %d of %d ends failing" $name $total $failing [llength $ends]]
    set handle [open $report a]
    puts $handle "\n$name"
    close $handle
    report_checks -path_delay max -group_path_count 10 -format end {*}$args >> $report
    report_checks -path_delay max {*}$args -fields {slew cap fanout} >> $report
}

# Each level on its own, for comparison
foreach level {cre_top cre_slice} {
    lassign [read_figures $flat_dir/$level.slack] wns tns
    puts [format "%-14s setup WNS %8.2f ps" ${level}_own $wns]
    puts [format "%-14s setup TNS %8.2f ps" ${level}_own $tns]
}

set handle [open $report w]
puts $handle "Flat setup timing at SS, placement parasitics"
close $handle
slack_figures flat
slack_figures top_to_slice -from $top_clock_pins -through $slice_inputs
slack_figures slice_to_top -from $slice_clock_pins -through $slice_outputs -to $top_data_pins
slack_figures port_to_slice -from $data_inputs -through $slice_inputs
slack_figures slice_to_port -from $slice_clock_pins -through $slice_outputs -to [all_outputs]
slack_figures within_top -from [concat $top_clock_pins $data_inputs] -to [concat $top_data_pins [all_outputs]]
slack_figures within_slices -from $slice_clock_pins -to $slice_data_pins
puts "wrote $report"
