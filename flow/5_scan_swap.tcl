# Scan swap: every plain flop becomes its scan twin, with SE on the scan enable

source [file join [file dirname [info script]] open.tcl]
load_stage 4_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_map {
        if {![string match ${plain}_* $name]} {
            continue
        }
        set scan_master [$db findMaster [string map [list $plain $scan] $name]]

        # The twin has more pins, so the flop is made anew under its own name
        set inst_name [$inst getName]
        set clock_net [[$inst findITerm CLK] getNet]
        set data_net [[$inst findITerm D] getNet]
        set q [$inst findITerm Q]
        if {$q eq "NULL"} {
            set q [$inst findITerm QN]
            set inverted_output 0
        } else {
            set inverted_output 1
        }
        set output_net [$q getNet]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $inst_name]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D] connect $data_net
        [$flop findITerm SE] connect $enable_net

        # The twin of a Q flop has only QN: an inverter restores the polarity
        if {$inverted_output} {
            set vt [lindex [split $name _] end]
            set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$vt] ${inst_name}_qn_inv]
            set inverted_net [odb::dbNet_create $block ${inst_name}_qn]
            [$flop findITerm QN] connect $inverted_net
            [$inverter findITerm A] connect $inverted_net
            [$inverter findITerm Y] connect $output_net
            incr inverted
        } else {
            [$flop findITerm QN] connect $output_net
        }
        incr swapped
    }
}

# Clock gates pass the clock while shifting, whatever their enable
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect $enable_net
        incr gates
    }
}

global_connect
puts "swapped $swapped flops to scan flops, $inverted of them with an inverter for Q"
puts "tied the test enable of $gates clock gates to $scan_enable"

save_stage 5_scan_swap
