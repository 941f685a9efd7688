# Timing of the top with its slices as one design, or of one level alone, at one mode and corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
set_thread_count 4

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} {
        error "missing $path"
    }
    return $path
}

set scope [setting SCOPE flat]
set corner [setting CORNER ss]
set mode [setting SIGNOFF_MODE func]
set checks [setting CHECKS max]
set propagated [setting PROPAGATED 0]
set report [setting REPORT]
set sdc [input_file SDC]
if {$scope ni {flat cre_top cre_slice}} {
    error "no scope $scope"
}

# Module names, which the portrait outline changes
set top_module [setting TOP_MODULE cre_top]
set slice_module [setting SLICE_MODULE cre_slice]

# Inputs of the scope
switch $scope {
    flat {
        set netlists [list [input_file SLICE_NETLIST] [input_file TOP_NETLIST]]
        set top_spef [input_file TOP_SPEF]
        set slice_spef [input_file SLICE_SPEF]
        set top_figures [input_file TOP_FIGURES]
        set slice_figures [input_file SLICE_FIGURES]
        set block_views {}
    }
    cre_top {
        set netlists [list [input_file TOP_NETLIST]]
        set top_spef [input_file TOP_SPEF]
        set block_views [list [input_file BLOCK_VIEW]]
    }
    cre_slice {
        set netlists [list [input_file SLICE_NETLIST]]
        set top_spef [input_file SLICE_SPEF]
        set block_views {}
    }
}

# Cells of the corner
set corner_liberty_files [lmap lib $liberty_files {string map [list _SS_ _[string toupper $corner]_] $lib}]
foreach lib [concat $corner_liberty_files $block_views] {
    if {![file readable $lib]} {
        error "missing $lib"
    }
    read_liberty $lib
}

# Netlists, then parasitics ahead of the constraints, whose port budgets
# follow the mean clock arrival
foreach netlist $netlists {
    read_verilog $netlist
}
if {$scope eq "flat"} {
    link_design -hier $top_module
} else {
    link_design [dict get [dict create cre_top $top_module cre_slice $slice_module] $scope]
}

set slices {}
if {$scope eq "flat"} {
    set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]]
    if {[llength $slices] != 4} {
        error "expected four slices, found [llength $slices]: $slices"
    }
}
proc read_parasitics {} {
    global top_spef slice_spef slices
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
}
read_parasitics

set ::clock_tree_built $propagated
read_sdc $sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Port loads set after the parasitics are only timed right once these are read again
read_parasitics

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in: $annotation"
}
puts "$unannotated drivers without parasitics"

# Worst and total negative slack over the worst path to each end
set check_names {max setup min hold}
set handle [open $report w]
puts $handle "Timing of $scope in $mode at [string toupper $corner]"
close $handle

proc slack_figures {name side args} {
    global report mode corner check_names
    set check [dict get $check_names $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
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
    set line [format "%-5s %-2s %-14s %-5s WNS %8.2f ps  TNS %9.2f ps  %6d of %6d ends failing" \
        $mode $corner $name $check $worst $total $failing [llength $ends]]
    puts $line
    set handle [open $report a]
    puts $handle "\n$line"
    close $handle
    report_checks -path_delay $side -group_path_count 10 -format end {*}$args >> $report
    report_checks -path_delay $side {*}$args -fields {slew cap fanout} >> $report
    return [list $worst $total]
}

# A level alone: its figures, for the flat run to print beside its own
if {$scope ne "flat"} {
    set figures [list unannotated $unannotated]
    foreach side $checks {
        lassign [slack_figures ${scope}_own $side] worst total
        set check [dict get $check_names $side]
        lappend figures ${check}_wns $worst ${check}_tns $total
    }
    set handle [open [setting FIGURES] w]
    foreach {key value} $figures {
        puts $handle "$key $value"
    }
    close $handle
    puts "wrote $report"
    exit 0
}

# Each level alone
proc read_figures {path} {
    set handle [open $path]
    set figures {}
    foreach line [split [string trim [read $handle]] \n] {
        dict set figures {*}$line
    }
    close $handle
    return $figures
}
set own [dict create cre_top [read_figures $top_figures] cre_slice [read_figures $slice_figures]]
foreach level {cre_top cre_slice} {
    foreach side $checks {
        set check [dict get $check_names $side]
        if {![dict exists $own $level ${check}_wns]} {
            error "no $check figures in the $level figures"
        }
        puts [format "%-5s %-2s %-14s %-5s WNS %8.2f ps  TNS %9.2f ps" $mode $corner ${level}_own $check \
            [dict get $own $level ${check}_wns] [dict get $own $level ${check}_tns]]
    }
}

# Drivers without parasitics may only be those that each level has alone
# (constants, ideal nets, open outputs). More would mean a netlist and its
# parasitics that do not match.
set allowed [expr {[dict get $own cre_top unannotated] + [llength $slices] * [dict get $own cre_slice unannotated]}]
puts "$unannotated drivers without parasitics, $allowed allowed"
if {$unannotated > $allowed} {
    error "$unannotated drivers without parasitics, more than the $allowed of the levels alone"
}

# Registers and pins by level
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

foreach side $checks {
    slack_figures flat $side
    slack_figures top_to_slice $side -from $top_clock_pins -through $slice_inputs
    slack_figures slice_to_top $side -from $slice_clock_pins -through $slice_outputs -to $top_data_pins
    slack_figures port_to_slice $side -from $data_inputs -through $slice_inputs
    slack_figures slice_to_port $side -from $slice_clock_pins -through $slice_outputs -to [all_outputs]
    slack_figures within_top $side -from [concat $top_clock_pins $data_inputs] -to [concat $top_data_pins [all_outputs]]
    slack_figures within_slices $side -from $slice_clock_pins -to $slice_data_pins
}
puts "wrote $report"
