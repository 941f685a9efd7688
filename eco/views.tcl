# Liberty view of a level after its ECO round, at one corner

set level $::env(LEVEL)
set flow_dir [file normalize flow]
set base_dir $::env(BASE_DIR)
set eco_dir $::env(ECO_DIR)
set corner [string toupper $::env(CORNER)]

source $flow_dir/platform.tcl
source $flow_dir/$level/settings.tcl
source [file join $flow_dir .. tools pnr_options.tcl]
source $::env(ECO_SETTINGS)
set_thread_count 4

# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output
foreach lib $liberty_files {
    if {[regexp {^(asap7sc7p5t_[A-Z]+_[A-Z]+)_SS_nldm_} [file tail $lib] -> family]} {
        set matches [lsort [glob -nocomplain $lib_dir/${family}_${corner}_nldm_*]]
        if {[llength $matches] == 0} {
            error "no $corner view of $family in $lib_dir"
        }
        set lib [lindex $matches end]
    }
    read_liberty $lib
}
foreach lib $block_liberty_files {
    set corner_lib [string map [list _ss.lib _[string tolower $corner].lib] $lib]
    if {![file exists $corner_lib]} {
        error "no $corner view $corner_lib"
    }
    read_liberty $corner_lib
}
set_dont_use $dont_use_cells

read_db $eco_dir/$level.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $::env(VIEW)
puts "wrote $::env(VIEW)"
