# Top clock structure: trunk to the centre, branches from there, balanced at the registers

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
    set out_buffer [$block findInst scan_out_${index}_buffer]
    if {![llength $members] || $source ne [scan_source [[$out_buffer findITerm A] getNet]]} {
        error "scan chain $index does not run from scan_in\[$index\] to its output buffer"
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
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cre_slice" *] {get_full_name $cell}]]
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
    lappend slice_gates [list $gate $pin [lindex [$pin getAvgXY] 1]]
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

# Geometry
set core [$block getCoreArea]
set slice_bottom [[[$block findInst [lindex $slices 0]] getBBox] yMin]
set trunk_y [expr {$slice_bottom - round(([lindex $macro_halo 1] + 2 * $row_height) * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {max([$pin_box xMax], [$core xMin])}]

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

# Trunk
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 65.0
set segments [expr {max(1, int(ceil(($centre_x - $pin_x) / ($trunk_step * $dbu))))}]
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
    set x [expr {$pin_x + $index * ($centre_x - $pin_x) / double($segments)}]
    set net [add_buffer $trunk_buffer clk_trunk_$index $net $x $trunk_y]
}
set centre_net $net
puts "trunk of [expr {$segments + 1}] buffers to x [expr {$centre_x / double($dbu)}] at y [expr {$trunk_y / double($dbu)}]"

# Slices: the branch halves at each level, and a pair of gates under their
# slice pins shares one buffer between them
proc slice_branch {net gates name} {
    global trunk_buffer trunk_y
    if {[llength $gates] <= 2} {
        foreach entry $gates {
            lassign $entry gate pin x
            [$gate findITerm CLK] connect $net
            place_at $gate $x $trunk_y
        }
        return
    }
    set half [expr {[llength $gates] / 2}]
    set side 0
    foreach part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] {
        set x [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2.0}]
        set below [add_buffer $trunk_buffer ${name}_$side $net $x $trunk_y]
        slice_branch $below $part ${name}_$side
        incr side
    }
}

set slice_root [add_buffer $trunk_buffer clk_slice_root $centre_net $centre_x $trunk_y]
slice_branch $slice_root $slice_gates clk_slice

# Register groups: each root gate at the middle of its registers
foreach gate $group_gates {
    [$gate findITerm CLK] connect $centre_net
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    place_at $gate [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# Port registers: those whose data input a clocked input port drives, alone
# or through its port buffer, hang on a branch of their own with their
# clock gates, so that they can be clocked ahead of the mean
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [input_loads $net]
    if {[llength $loads] == 1 && [string match *_port_buffer [[[lindex $loads 0] getInst] getName]]} {
        set loads [input_loads [[[[lindex $loads 0] getInst] findITerm Y] getNet]]
    }
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend port_registers [$iterm getInst]
        }
    }
}
set port_sinks {}
foreach inst [lsort -unique $port_registers] {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        continue
    }
    set driver [net_driver [$clock_iterm getNet]]
    if {$driver ne "" && [is_clock_gate [$driver getInst]]} {
        set clock_iterm [[$driver getInst] findITerm CLK]
    }
    if {$clock_iterm in $strip_sinks && $clock_iterm ni $port_sinks} {
        lappend port_sinks $clock_iterm
    }
}
set port_net [add_buffer $trunk_buffer clk_port_root $centre_net $centre_x $trunk_y]
foreach iterm $port_sinks {
    $iterm connect $port_net
}
puts "[llength [lsort -unique $port_registers]] port registers below [llength $port_sinks] clock pins on their own branch"

# The rest of the strip
set strip_net [add_buffer $trunk_buffer clk_strip_root $centre_net $centre_x $trunk_y]
foreach iterm $strip_sinks {
    if {$iterm ni $port_sinks} {
        $iterm connect $strip_net
    }
}
detailed_placement

# The tree builder otherwise takes SLVT buffers and gates
set_dont_use *_ASAP7_75t_SL

# Synthesized gates whose registers lie far apart get trees of their own
# first, so that the trees above count the time behind them
set gate_reach 30.0
set gated_nets {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || $inst in $root_gates} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $gate_reach * $dbu} {
        lappend gated_nets [$gated getName]
    }
}
puts "trees below [llength $gated_nets] synthesized gates"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -max_skew 30 -no_inverters -no_gate_clones

# Trees below the strip root, the group gates and hclk
set tree_nets [list [$strip_net getName] [$port_net getName] [[[$block findBTerm hclk] getNet] getName]]
foreach gate $group_gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -max_skew 15 -no_inverters -no_gate_clones
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Registers below a branch, through buffers and gates
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
        } elseif {[is_clock_gate $inst]} {
            lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
        } else {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "no clock arrivals at [llength $pins] pins"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Branches as {input pin, sinks, latency beyond the sinks, lead on the others}
set branches [list [list clk_slice_root/A [sinks_below $slice_root] $slice_latency 0.0] \
    [list clk_strip_root/A [sinks_below $strip_net] 0.0 0.0] \
    [list clk_port_root/A [sinks_below $port_net] 0.0 $port_lead]]
foreach gate $group_gates {
    set lead [expr {[$gate getName] in $leading_gates ? $gate_lead : 0.0}]
    lappend branches [list [$gate getName]/CLK [sinks_below [[$gate findITerm GCLK] getNet]] 0.0 $lead]
}

# Balance: delay buffers at the input of each branch that comes early against
# the latest, then the last one of each sized to come closest
set delay_buffer BUFx4_ASAP7_75t_L
set trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_tolerance 8.0
estimate_parasitics -placement

# Arrival of a branch less its lead, so that every branch aims at the same time
proc branch_arrival {branch} {
    lassign $branch input sinks extra lead
    return [expr {[mean_arrival $sinks] + $extra + $lead}]
}

proc branch_arrivals {branches} {
    return [lmap branch $branches {branch_arrival $branch}]
}

proc input_driver {branch} {
    global block
    set pin [get_pins [lindex $branch 0]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    return [[net_driver [$iterm getNet]] getInst]
}

set aim [tcl::mathfunc::max {*}[branch_arrivals $branches]]
for {set round 0} {$round < 40} {incr round} {
    set changed 0
    foreach branch $branches arrival [branch_arrivals $branches] {
        set input [lindex $branch 0]
        if {$aim - $arrival <= $balance_tolerance} {
            continue
        }
        set load [get_pins $input]
        set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $delay_buffer -load_pins $load \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clk_delay -net_name clk_delay
        incr changed
    }
    puts "round $round: $changed delay buffers, aiming at [format %.1f $aim] ps"
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}

foreach branch $branches {
    set buffer [input_driver $branch]
    if {![string match clk_delay* [$buffer getName]]} {
        continue
    }
    set best ""
    foreach master $trim_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set miss [expr {abs([branch_arrival $branch] - $aim)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $master
            set best_miss $miss
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
}
estimate_parasitics -placement
foreach branch $branches arrival [branch_arrivals $branches] {
    puts [format "branch at %-28s %5d sinks, %.1f ps, lead %.1f ps" [lindex $branch 0] [llength [lindex $branch 1]] \
        [expr {$arrival - [lindex $branch 3]}] [lindex $branch 3]]
}
detailed_placement

# Trunk and slice branch at double width and spacing, for less resistance and
# coupling on their long wires
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
    if {[string match {clk_trunk_*} [$net getName]] || [string match {clk_slice_*} [$net getName]] || $net eq $clock_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# Timing repair keeps its hands off the structure built here
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $inst] || ([string match BUF* $master] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK")} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
