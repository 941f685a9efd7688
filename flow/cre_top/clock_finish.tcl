# Top clock structure, shared by both outlines: register groups, the port
# and strip branches at branch_root, the trees below them and their balance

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
set port_net [add_buffer $trunk_buffer clk_port_root $centre_net {*}$branch_root]
foreach iterm $port_sinks {
    $iterm connect $port_net
}
puts "[llength [lsort -unique $port_registers]] port registers below [llength $port_sinks] clock pins on their own branch"

# The rest of the strip
set strip_net [add_buffer $trunk_buffer clk_strip_root $centre_net {*}$branch_root]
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
