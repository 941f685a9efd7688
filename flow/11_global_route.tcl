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

# The level's own repairs on the routes, where it has any
if {[file exists $flow_dir/$level/route.tcl]} {
    source $flow_dir/$level/route.tcl
}

# Ports that logic meets get a buffer again. Repair removes buffers that it
# finds of no use, which left some outputs on an AO221 or a NAND2 and moved a
# synchronizer's data pin back onto rst_n. The port keeps its net, so that the
# netlist needs no assign.
proc is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set moved {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![is_buffer $iterm]} {
                set moved [$net getITerms]
            }
        }
    } elseif {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![is_buffer $iterm]} {
                lappend moved $iterm
            }
        }
    }
    if {![llength $moved]} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]_port_buffer_[incr buffered]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set logic_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $logic_net
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $logic_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $logic_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
puts "buffered $buffered ports"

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
