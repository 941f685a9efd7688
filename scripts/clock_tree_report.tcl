# Flat clock insertion delay and skew of the top with its four slices

set max_insertion 595.0
set max_skew 100.0

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set inputs {}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
    dict set inputs $name $::env($name)
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC} {
    if {![file readable [dict get $inputs $name]]} {
        puts "FAIL missing [dict get $inputs $name]"
        exit 1
    }
}

# Module names, which the portrait outline changes
set top_module cre_top
set slice_module cre_slice
if {[info exists ::env(TOP_MODULE)]} {
    set top_module $::env(TOP_MODULE)
}
if {[info exists ::env(SLICE_MODULE)]} {
    set slice_module $::env(SLICE_MODULE)
}

source $flow_dir/platform.tcl
if {[llength [info commands set_thread_count]]} {
    set_thread_count 4
}

# The limits are stated at SS. Other corners are reported for integration.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner [string toupper $::env(CORNER)]
}
if {$corner ni {SS TT FF}} {
    puts "FAIL unknown corner $corner"
    exit 1
}
set corner_files {}
foreach lib $liberty_files {
    if {$corner ne "SS" && [regexp {^(asap7sc7p5t_[A-Z]+_[A-Z]+)_SS_nldm_} [file tail $lib] -> family]} {
        set matches [lsort [glob -nocomplain [file dirname $lib]/${family}_${corner}_nldm_*]]
        if {[llength $matches] == 0} {
            puts "FAIL no $corner view of $family"
            exit 1
        }
        set lib [lindex $matches end]
    }
    lappend corner_files $lib
}
set liberty_files $corner_files

# Both levels' netlists, linked flat
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog [dict get $inputs SLICE_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
# OpenSTA links the hierarchy on its own, the layout tool only when asked
if {[llength [info commands ord::get_db]]} {
    link_design -hier $top_module
} else {
    link_design $top_module
}
set ::clock_tree_built 1
read_sdc [dict get $inputs SDC]
set_propagated_clock [all_clocks]

# Parasitics, the slice's once for each placement
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]]
if {[llength $slices] == 0} {
    puts "FAIL no slice in [dict get $inputs TOP_NETLIST]"
    exit 1
}
read_spef [dict get $inputs TOP_SPEF]
foreach slice $slices {
    read_spef -path $slice [dict get $inputs SLICE_SPEF]
}

# Every driver in the clock network must have its parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL no count of unannotated drivers in: $annotation"
    exit 1
}
set bare_clock_drivers {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [sta::is_clock $pin]} {
        lappend bare_clock_drivers $name
    }
}
if {[llength $bare_clock_drivers]} {
    puts "FAIL [llength $bare_clock_drivers] clock drivers without parasitics: [lrange $bare_clock_drivers 0 9]"
    exit 1
}

# Late arrival of the rising edge at every register and SRAM clock pin of clk,
# derates included. Skew is the spread of these arrivals.
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    set name [get_full_name $pin]
    set level top
    foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
            set level slice
        }
    }
    lappend arrivals [list $arrival $name $level]
}
if {[llength $arrivals] == 0} {
    puts "FAIL no register or SRAM clock pins on clk"
    exit 1
}

set handle [open [dict get $inputs REPORT] w]
proc report {handle line} {
    puts $line
    puts $handle $line
}

report $handle "Flat clock tree of clk at $corner, late arrivals in ps"
foreach level {top slice all} {
    set chosen {}
    foreach entry $arrivals {
        if {$level eq "all" || [lindex $entry 2] eq $level} {
            lappend chosen $entry
        }
    }
    set chosen [lsort -real -index 0 $chosen]
    if {[llength $chosen] == 0} {
        puts "FAIL no clock pins in the $level level"
        close $handle
        exit 1
    }
    set sum 0.0
    foreach entry $chosen {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    lassign [lindex $chosen 0] earliest earliest_pin
    lassign [lindex $chosen end] latest latest_pin
    report $handle [format "%-6s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f" \
        $level [llength $chosen] $earliest [expr {$sum / [llength $chosen]}] $latest [expr {$latest - $earliest}]]
}
report $handle "earliest $earliest_pin"
report $handle "latest $latest_pin"

set failed 0
if {$corner ne "SS"} {
    report $handle "limits are stated at SS, so none is applied at $corner"
    close $handle
    exit 0
}
if {$latest > $max_insertion} {
    report $handle [format "FAIL insertion delay %.1f ps is over %.0f ps" $latest $max_insertion]
    set failed 1
}
if {$latest - $earliest > $max_skew} {
    report $handle [format "FAIL skew %.1f ps is over %.0f ps" [expr {$latest - $earliest}] $max_skew]
    set failed 1
}
if {!$failed} {
    report $handle [format "PASS insertion delay %.1f ps of %.0f, skew %.1f ps of %.0f" \
        $latest $max_insertion [expr {$latest - $earliest}] $max_skew]
}
close $handle
exit $failed
