# Shared start of every stage

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(PNR_DIR)
file mkdir $build_dir $build_dir/reports

source $flow_dir/platform.tcl
source $flow_dir/$level/settings.tcl
set_thread_count 4

foreach lib $liberty_files {
    read_liberty $lib
}
foreach lib $block_liberty_files {
    read_liberty $lib
}
set_dont_use $dont_use_cells

proc load_netlist {} {
    global tech_lef cell_lefs macro_lefs block_lefs level
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $level
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc load_constraints {} {
    global platform
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}
