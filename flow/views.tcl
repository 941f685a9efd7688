# Liberty view of a routed level at one corner

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(PNR_DIR)
set corner [string toupper $::env(CORNER)]
set view $::env(VIEW)

source $flow_dir/platform.tcl
source $flow_dir/$level/settings.tcl
set_thread_count 4

# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
foreach lib $liberty_files {
    set name [file tail $lib]
    if {[regexp {^(asap7sc7p5t_[A-Z]+_[A-Z]+)_SS_nldm_} $name -> family]} {
        set matches [lsort [glob -nocomplain $lib_dir/${family}_${corner}_nldm_*]]
        if {[llength $matches] == 0} {
            error "no $corner view of $family in $lib_dir"
        }
        set lib [lindex $matches end]
    }
    read_liberty $lib
}
# Hardened blocks by their own view of the same corner
foreach lib $block_liberty_files {
    set corner_lib [string map [list _ss.lib _[string tolower $corner].lib] $lib]
    if {![file exists $corner_lib]} {
        error "no $corner view $corner_lib"
    }
    read_liberty $corner_lib
}
set_dont_use $dont_use_cells

read_db $build_dir/13_finish.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

file mkdir [file dirname $view]
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $view
puts "wrote $view"
