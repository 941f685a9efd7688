# scan_en is held constant in each mode, so repair leaves its buffer tree
# alone, while sign-off still judges the slew at every scan enable pin. Each
# driver in the tree whose loads see more than the limit at SS is swapped for
# the next stronger buffer, with the case analysis lifted while we look.
set scan_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_slew_limit 320.0

proc scan_tree_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend drivers $inst
            lappend drivers {*}[scan_tree_drivers [[$inst findITerm Y] getNet]]
        }
    }
    return $drivers
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set block [ord::get_db_block]
set scan_net [[$block findBTerm $scan_enable] getNet]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -global_routing
set swapped 0
foreach inst [scan_tree_drivers $scan_net] {
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $scan_buffers $master]
    while {$step >= 0 && $step < [llength $scan_buffers] - 1 && [worst_load_slew $inst] > $scan_slew_limit} {
        incr step
        $inst swapMaster [[ord::get_db] findMaster [lindex $scan_buffers $step]]
        estimate_parasitics -global_routing
        incr swapped
    }
    if {[worst_load_slew $inst] > $scan_slew_limit} {
        puts [format "scan enable buffer %s still gives %.1f ps" [$inst getName] [worst_load_slew $inst]]
    }
}
load_constraints
puts "swapped $swapped scan enable buffers for stronger ones"
