# Late ends of a routed layout at SS in func mode, sorted into the design's
# classes of paths: count, worst and total slack of each class, and the worst
# path of each class stage by stage. SCOPE is cre_slice, cre_top (with the
# slice's view) or flat (the top with its four slices and their parasitics).

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow platform.tcl]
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

set scope [setting SCOPE]
set limit [setting LIMIT 0]
set report [setting REPORT]
set sdc [input_file SDC]
set block_views {}
switch $scope {
    flat {
        set netlists [list [input_file SLICE_NETLIST] [input_file TOP_NETLIST]]
        set top_spef [input_file TOP_SPEF]
        set slice_spef [input_file SLICE_SPEF]
    }
    cre_top {
        set netlists [list [input_file TOP_NETLIST]]
        set top_spef [input_file TOP_SPEF]
        set block_views [list [input_file BLOCK_VIEW]]
    }
    cre_slice {
        set netlists [list [input_file SLICE_NETLIST]]
        set top_spef [input_file SLICE_SPEF]
    }
    default {
        error "no scope $scope"
    }
}

foreach lib [concat $liberty_files $block_views] {
    if {![file readable $lib]} {
        error "missing $lib"
    }
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {$scope eq "flat"} {
    link_design -hier cre_top
    set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cre_slice" *] {get_full_name $cell}]]
    if {[llength $slices] != 4} {
        error "expected four slices, found [llength $slices]"
    }
} else {
    link_design $scope
    set slices {}
}
proc read_parasitics {} {
    global top_spef slice_spef slices
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
}
read_parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# Class of a path from the names of its start and end. Inside a slice the
# lanes hold the adders and the FP32 normalization, the staging SRAMs the
# macros, and fill and drain the registers of the same names. In the strip the
# modules give the class, and the strip's own column stages carry data between
# the ports and the slices.
proc slice_class {start end} {
    if {[regexp {g_lane\[} $start] || [regexp {g_lane\[} $end]} {
        return "slice: lane adder and FP32 normalization"
    }
    if {[regexp {u_macro} $start]} {
        return "slice: staging SRAM read"
    }
    if {[regexp {(^|/|\.)(fill|drain)_} $start] || [regexp {(^|/|\.)(fill|drain)_} $end]} {
        return "slice: fill and drain"
    }
    return "slice: other"
}
proc strip_class {start end} {
    foreach name [list $end $start] {
        switch -regexp -- $name {
            {^u_(tag|desc_queue)[./]} { return "strip: tag table and descriptor queue" }
            {^u_(seq|chunk|req)[./]} { return "strip: sequencer and credit logic" }
            {^u_(fill|drain)[./]} { return "strip: fill and drain control" }
            {^u_(ahb|cdc)[./]} { return "strip: AHB-Lite and crossings" }
            {^g_column\[} { return "strip: column data stages" }
        }
    }
    return "strip: other"
}
proc path_class {start start_is_port end end_is_port} {
    global scope slices
    if {$scope eq "cre_slice"} {
        if {$start_is_port} {
            return "slice: input port to register"
        }
        if {$end_is_port} {
            return "slice: register to output port"
        }
        return [slice_class $start $end]
    }
    # At the top alone a slice is a view, and its pins stand for its registers
    set start_slice [regexp {^u_slice[0-9]/} $start]
    set end_slice [regexp {^u_slice[0-9]/} $end]
    if {$start_slice && $end_slice} {
        return [slice_class [regsub {^u_slice[0-9]/} $start ""] [regsub {^u_slice[0-9]/} $end ""]]
    }
    if {$start_slice} {
        return "slice to strip"
    }
    if {$end_slice} {
        return "strip to slice"
    }
    if {$start_is_port || $end_is_port} {
        return "strip: port registers"
    }
    return [strip_class $start $end]
}

set classes {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
foreach path $ends {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_is_port [expr {[string first / $start] < 0}]
    set end_is_port [expr {[string first / $end] < 0}]
    set class [path_class $start $start_is_port $end $end_is_port]
    set slack [get_property $path slack]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst 1e30 total 0.0 start {} end {}]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        if {$slack < $worst} {
            set worst $slack
            set start $start_pin
            set end $end_pin
        }
    }
}

set handle [open $report w]
puts $handle "Ends of $scope under $limit ps of setup slack, func at SS, by class"
puts $handle [format "%-44s %6s %9s %10s" class ends "WNS ps" "TNS ps"]
foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
        set line [format "%-44s %6d %9.1f %10.1f" $class $count $worst $total]
    }
    puts $handle $line
    puts $line
}
if {![dict size $classes]} {
    puts $handle "none"
    puts "none under $limit ps"
}
close $handle
foreach class [lsort [dict keys $classes]] {
    set handle [open $report a]
    puts $handle "\n== worst path of $class"
    close $handle
    report_checks -path_delay max -from [dict get $classes $class start] -to [dict get $classes $class end] \
        -fields {slew cap fanout} >> $report
}
puts "wrote $report"
