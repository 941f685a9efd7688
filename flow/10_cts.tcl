# Clock tree, then timing repair against the budgets that follow the tree

source [file join [file dirname [info script]] open.tcl]
load_stage 9_legalize
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fast corner beside the slow one, so that hold is repaired where it is worst
set fast_liberty_files [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]
set fast_block_files [lmap lib $block_liberty_files {regsub {_ss\.lib$} $lib _ff.lib}]
foreach lib [concat $fast_liberty_files $fast_block_files] {
    if {$lib ni $liberty_files && $lib ni $block_liberty_files} {
        read_liberty $lib
    }
}
define_scene ss -liberty [concat $liberty_files $block_liberty_files]
define_scene ff -liberty [concat $fast_liberty_files $fast_block_files]

load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire value is far above M5's, where the trunks run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Input ports get a buffer of their own unless they drive a lone buffer
# already, since the sign-off wants one between each switching port and the logic
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]_port_buffer
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set buffered_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
global_connect
detailed_placement
puts "buffered $buffered input ports"

# SRAM clock pins off the tree. Left on, they get a macro tree of their own
# that clocks them well before the registers, which costs hold buffers.
set sram_masters [lmap lef $macro_lefs {file rootname [file tail $lef]}]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
            lappend sram_clock_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "took [llength $sram_clock_pins] SRAM clock pins off the clock net"

# Buffer tree, or the level's own clock structure where it has one
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
if {[file exists $flow_dir/$level/cts.tcl]} {
    source $flow_dir/$level/cts.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
        -max_skew 30 -no_inverters -no_gate_clones
}

# Each SRAM clock pin gets a buffer of its own beside it, since the pins load
# 25 fF each. The buffer hangs on the net near the pin, at the nearest leaf or
# above it, whose arrival plus one stage comes closest to the registers' mean.
# Leaves are nets with registers on them, found through buffers but not gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_arrival {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
    } else {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    return [get_property $pin arrival_max_rise]
}

proc leaf_nets {net} {
    set leaves {}
    set below {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            lappend below [[[$iterm getInst] findITerm Y] getNet]
        } elseif {![string match ICG* $master]} {
            set leaves [list $net]
        }
    }
    foreach next $below {
        set leaves [concat $leaves [leaf_nets $next]]
    }
    return [lsort -unique $leaves]
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
    # Pins off the clock, such as the SRAM pins taken off above, read -INF
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
        lappend arrivals $arrival
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set hangings {}
foreach entry $sram_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set leaf ""
    foreach net [leaf_nets $root] {
        lassign [[driver_of $net] getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    if {$leaf eq ""} {
        error "no leaf of the tree under [$root getName] for [[$iterm getInst] getName]"
    }

    # The leaf's own stage delay stands for that of the new buffer
    set chain [list $leaf]
    while {[lindex $chain end] ne $root} {
        lappend chain [[[[driver_of [lindex $chain end]] getInst] findITerm A] getNet]
    }
    set stage 0.0
    if {[llength $chain] > 1} {
        set stage [expr {[net_arrival $leaf] - [net_arrival [lindex $chain 1]]}]
    }
    set best ""
    foreach net $chain {
        set miss [expr {[net_arrival $net] + $stage - $register_mean}]
        if {$best eq "" || abs($miss) < abs($best_miss)} {
            set best $net
            set best_miss $miss
        }
    }
    lappend hangings [list $iterm $best $best_miss]
}

# The buffer steps out of the SRAM the way its pins face, which a mirrored
# SRAM turns east
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set step_out [expr {round(([lindex $macro_halo 0] + 1.0) * $dbu)}]
foreach hanging $hangings {
    lassign $hanging iterm net miss
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set sram_clock [odb::dbNet_create $block ${name}_net]
    $sram_clock setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sram_clock
    $iterm connect $sram_clock
    lassign [$iterm getAvgXY] found x y
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {2 * $x > [$macro_box xMin] + [$macro_box xMax] ? $x + $step_out : $x - $step_out}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s on %s, expected %+.1f ps from the register mean" $name [$net getName] $miss]
}
global_connect
detailed_placement

# Port budgets count from the mean register arrival once the tree stands
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree figures before repair
set report $build_dir/reports/10_cts.rpt
report_clock_latency -scenes ss > $report
report_clock_skew -scenes ss >> $report

# Setup is repaired to the faster revision's period of 869 ps, 40 ps inside
# this one, and hold at both corners with room for the routed wires
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Figures after repair
estimate_parasitics -placement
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
puts [exec head -6 $report]

save_stage 10_cts
