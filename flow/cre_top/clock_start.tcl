# Top clock structure, shared by both outlines: the slices' latency, the scan
# chains by clock gate, the root gates and the sinks taken off the clock pin.
# The level sets slice_axis, the axis that its slices line up on.

# Slice latency from its view
proc clock_tree_path {liberty kind} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "no clk pin in $liberty"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^)\]*\\)\[^(\]*\\(\"(\[0-9.\]+)" $pin -> value]} {
        error "no $kind clock tree path at clk in $liberty"
    }
    return $value
}

set slice_view [lindex $block_liberty_files 0]
set slice_latency [clock_tree_path $slice_view max]
if {$slice_latency <= 0} {
    error "$slice_view has no clock latency at clk: write it from the slice's clock tree with propagated clocks"
}
# The late latency is taken, as flat timing compares late arrivals. Most of
# the slice's registers sit within 15 ps of it.
puts [format "slice clock latency %.1f ps, early %.1f ps" $slice_latency [clock_tree_path $slice_view min]]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Scan chains again, clock gate by clock gate. The stitch runs by location
# alone and changes gate at almost every link. Between two gates the clock
# paths part at the end of the trunk, and the derates on the rest cost a hold
# buffer on most such links. Each chain keeps its flops, and takes them one
# gate at a time, each gate's in bands as the stitch does.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc in_bands {flops band northward} {
    set keyed {}
    foreach flop $flops {
        lassign [centre_of $flop] x y
        set row [expr {int($y / $band)}]
        if {!$northward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# The flop or port net that feeds a scan input, through buffers
proc scan_source {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set next_flop [dict create]
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
        continue
    }
    set source [scan_source [$si getNet]]
    if {[dict exists $next_flop $source]} {
        error "$source feeds two scan inputs"
    }
    dict set next_flop $source $inst
}

# Repair may have hung logic on a scan output buffer, whose input is the
# last flop's output too, so each chain keeps its last flop and its buffer
set band [expr {5.4 * $dbu}]
set scan_buffers {}
foreach chain $scan_chains {
    lassign $chain index clock
    set head_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    set source [$head_net getName]
    while {[dict exists $next_flop $source]} {
        set flop [dict get $next_flop $source]
        lappend members $flop
        set source [$flop getName]
    }
    # Repair can replace the stitched output buffer, so the chain's end is
    # traced back from the port through whatever buffers drive it now
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {![llength $members] || $source ne [scan_source $out_net]} {
        error "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
    set tail [lindex $members end]

    set groups [dict create]
    foreach flop [lrange $members 0 end-1] {
        dict lappend groups [clock_domain $flop] $flop
    }
    set keyed {}
    dict for {domain group} $groups {
        set xs [lmap flop $group {lindex [centre_of $flop] 0}]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $domain]
    }
    set order {}
    set northward 1
    foreach entry [lsort -real -index 0 $keyed] {
        lappend order {*}[in_bands [dict get $groups [lindex $entry 1]] $band $northward]
        set northward [expr {!$northward}]
    }
    lappend order $tail

    set previous_net $head_net
    set loads [input_loads $head_net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach flop $order {
        set si [$flop findITerm SI]
        set driver [net_driver [$si getNet]]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend scan_buffers [$driver getInst]
        }
        $si disconnect
        $si connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
    }
    set changes 0
    foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
        if {[clock_domain $flop] ne [clock_domain $previous]} {
            incr changes
        }
    }
    puts "chain $index on $clock: [llength $order] flops, $changes changes of clock gate"
}

# Buffers that fed scan inputs alone are left with no load
foreach buffer [lsort -unique $scan_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [input_loads $output]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# Root gates
set clock_net [[$block findBTerm clk] getNet]
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_cell" *] {get_full_name $cell}]]
if {[llength $slices] != $slice_count} {
    error "expected $slice_count slices, found [llength $slices]"
}
set slice_gates {}
foreach slice $slices {
    set pin [[$block findInst $slice] findITerm clk]
    set gate [[net_driver [$pin getNet]] getInst]
    if {![is_clock_gate $gate] || [[$gate findITerm CLK] getNet] ne $clock_net} {
        error "$slice/clk is not driven by a root clock gate on clk"
    }
    lappend slice_gates [list $gate $pin [lindex [$pin getAvgXY] [expr {$slice_axis eq "x" ? 1 : 2}]]]
}
set slice_gates [lsort -integer -index 2 $slice_gates]
set root_gates [lmap entry $slice_gates {lindex $entry 0}]

# The other gates of the clock gate wrapper on clk root the strip's register groups
set group_gates {}
foreach inst [$block getInsts] {
    if {[string match *.u_cell [$inst getName]] && [is_clock_gate $inst] && $inst ni $root_gates
        && [[$inst findITerm CLK] getNet] eq $clock_net} {
        lappend group_gates $inst
    }
}
lappend root_gates {*}$group_gates
puts "[llength $slice_gates] slice gates, register group gates [lmap gate $group_gates {$gate getName}]"

# Root gates sized here, the others by the tree builder
set root_gate_cell ICGx3_ASAP7_75t_L
foreach inst $root_gates {
    $inst swapMaster [[ord::get_db] findMaster $root_gate_cell]
}

proc add_buffer {master name input x y} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Every sink leaves the pin's net, which keeps only the first trunk buffer
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ni $root_gates} {
        lappend strip_sinks $iterm
    }
    $iterm disconnect
}
