# Scan stitch by location: the flops of each clock are split into chains of
# equal length, each chain runs north on its west half and back south on its east half

source [file join [file dirname [info script]] open.tcl]
load_stage 6_place_first
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height 5.4

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Bands of rows, crossed west to east and east to west in turn
proc serpentine {flops band_height northward} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set band [expr {int($y / $band_height)}]
        if {!$northward} {
            set band [expr {-$band}]
        }
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend result [lindex $entry 2]
    }
    return $result
}

proc sort_by_x {flops} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [location $flop] 0] $flop]
    }
    set result {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend result [lindex $entry 1]
    }
    return $result
}

# Removes a cell whose outputs load nothing, then whatever only fed it
proc remove_if_unused {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                remove_if_unused $driver
            }
        }
    }
}

# Scan flops by clock
set chains_of_clock [dict create]
foreach chain $scan_chains {
    lassign $chain index clock
    dict lappend chains_of_clock $clock $index
}
set scan_masters {}
foreach {plain scan} $scan_map {
    lappend scan_masters $scan
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
dict for {clock indexes} $chains_of_clock {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        set master [lindex [split [[$inst getMaster] getName] _] 0]
        if {$master in $scan_masters} {
            lappend flops $inst
        }
    }
    set flops [sort_by_x $flops]
    set count [llength $indexes]
    set total [llength $flops]
    if {$total < 2 * $count} {
        error "clock $clock has $total scan flops for $count chains"
    }

    set first 0
    set position 0
    foreach index $indexes {
        incr position
        set last [expr {$total * $position / $count - 1}]
        set members [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set middle [expr {[llength $members] / 2}]
        set order [concat \
            [serpentine [lrange $members 0 [expr {$middle - 1}]] $band_height 1] \
            [serpentine [lrange $members $middle end] $band_height 0]]

        # A chain never ends on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $sync_first_stage [[lindex $order end] getName]]} {
            set tail [lindex $order end]
            set order [lreplace $order end end]
            set order [linsert $order end-1 $tail]
            incr end -1
        }

        set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $previous_net
            set previous_net [[$flop findITerm QN] getNet]
        }

        # The scan output loses the constant that synthesis left on it
        set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_if_unused $driver
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_${index}_buffer]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $out_net
        puts "chain $index on $clock: [llength $order] flops"
    }
}
global_connect

save_stage 7_scan_stitch
