# ECO round on a level's routed database: the 1.15 GHz revision from the
# base, the 1.20 GHz grade from the 1.15 GHz revision

set level $::env(LEVEL)
set flow_dir [file normalize flow]
set base_dir $::env(BASE_DIR)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir $eco_dir/reports

source $flow_dir/platform.tcl
source $flow_dir/$level/settings.tcl
source [file join $flow_dir .. tools pnr_options.tcl]
source $::env(ECO_SETTINGS)
set_thread_count 4

# Slow and fast corners, each in a scene of its own
set fast_liberty_files [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]
set fast_block_files [lmap lib $block_liberty_files {regsub {_ss\.lib$} $lib _ff.lib}]
foreach lib [concat $liberty_files $block_liberty_files $fast_liberty_files $fast_block_files] {
    if {![file exists $lib]} {
        error "no library $lib"
    }
    read_liberty $lib
}
set_dont_use $dont_use_cells

read_db $::env(START_ODB)
define_scene ss -liberty [concat $liberty_files $block_liberty_files]
define_scene ff -liberty [concat $fast_liberty_files $fast_block_files]

# The start's extracted parasitics, then the constraints, whose port budgets
# count from the clock arrivals that the parasitics give
foreach scene {ss ff} {
    read_spef -corner $scene $::env(START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Timing figures and the paths under a slack, by where they start and end
proc pin_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        return macro
    }
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        return gate
    }
    return register
}

proc report_slack_classes {report title limits} {
    set fh [open $report a]
    puts $fh "== $title"
    foreach scene {ss ff} {
        foreach side {max min} {
            set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
            set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
            puts $fh [format "%s %s worst slack %.1f ps, total negative %.1f ps" $scene $side [expr {$worst * 1e12}] [expr {$total * 1e12}]]
        }
    }
    foreach {scene side} {ss max ff min} {
        foreach limit $limits {
            set counts {}
            set worst {}
            foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max $limit] {
                set class "[pin_kind [get_property $path startpoint]] to [pin_kind [get_property $path endpoint]]"
                set slack [get_property $path slack]
                dict incr counts $class
                if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
                    dict set worst $class $slack
                }
            }
            if {![dict size $counts]} {
                puts $fh "$scene $side endpoints under $limit ps: none"
            }
            dict for {class count} $counts {
                puts $fh [format "%s %s endpoints under %s ps, %s: %d, worst %.1f ps" $scene $side $limit $class $count [dict get $worst $class]]
            }
        }
    }
    close $fh
}

set report $eco_dir/reports/eco.rpt
file delete $report
report_slack_classes $report "before the round, the start's parasitics" [list 0 $setup_margin]
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes ff -fields {slew cap fanout} >> $report

# Every cell and net as the base has them, taps and fillers aside, since the
# fillers are taken out for the round and placed again after it
proc is_physical {inst} {
    return [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]
}

set base_cells {}
foreach inst [$block getInsts] {
    if {![is_physical $inst]} {
        dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] [net_pins $net]
}

# Clock nets and the cells that drive them stay as built, since the clock tree is frozen
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells [lsort -unique $clock_cells]]

# Setup, then hold with the fast corner. Fillers go first, so that sizing and
# buffers find room.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [get_cells [lsort -unique $clock_cells]]

# SLVT share of the standard cells, taps and fillers aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr cells
        if {$vt eq "SL"} {
            incr slvt
        }
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > $slvt_limit} {
    error [format "SLVT share %.2f%% above the limit of %g%%" $slvt_share $slvt_limit]
}

# Legal places for new and resized cells alone. Unchanged cells are locked
# around the legalizer and given back their status after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells added, removed, resized or swapped in Vt, and moved
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_physical $inst]} {
        continue
    }
    if {![dict exists $base_cells $name]} {
        incr added
        dict set touched $name 1
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        dict set touched $name 1
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        dict set touched $name 1
    }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set touched_share [expr {100.0 * ($added + $removed + $resized + $moved) / [dict size $base_cells]}]
if {$touched_share > $touched_limit} {
    error [format "the round touches %.2f%% of the cells, above %g%%" $touched_share $touched_limit]
}

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $touched [lindex $pin 0]]} {
            set changed 1
        }
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
global_route -end_incremental

set fh [open $report a]
puts $fh "== changes"
puts $fh "cells of the start, taps and fillers aside: [dict size $base_cells]"
puts $fh "added $added, removed $removed, resized $resized, moved $moved"
puts $fh [format "touched %.2f%%, SLVT %.2f%% (%d of %d)" $touched_share $slvt_share $slvt $cells]
puts $fh "nets routed again $rerouted"
close $fh

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/reports/drc.rpt

# Filler of each threshold voltage, as in the base
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced instances are not placed"
}

# Routing checks
set fh [open $eco_dir/reports/drc.rpt]
set violations [regexp -all -line {^violation type} [read $fh]]
close $fh
set fh [open $report a]
puts $fh "router violations $violations"
puts $fh "antenna violations [check_antennas]"
puts $fh "wiring faults [check_wiring]"
close $fh

# Database, DEF, netlist, LEF list and abstract, before the extraction drops the router's patches
write_db $eco_dir/$level.odb
write_def $eco_dir/$level.def
write_verilog -remove_cells $fill_cells $eco_dir/$level.v
set fh [open $eco_dir/$level.lefs w]
puts $fh [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] \n]
close $fh
file mkdir $eco_dir/views
write_abstract_lef -bloat_occupied_layers $eco_dir/views/$level.lef

source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/$level.spef
report_slack_classes $report "after the round, extracted" [list 0]
# Every end by class, for the worst slack of the port paths that the boundary budgets bound
report_slack_classes $report "after the round, extracted, every end" [list 1e6]
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes ff -fields {slew cap fanout} >> $report
puts [exec grep -E {^(==|ss|ff|added|touched|nets|cells|router|antenna|wiring)} $report]
puts "wrote $eco_dir/$level.odb, .def, .v, .lefs, .spef and views/$level.lef"
