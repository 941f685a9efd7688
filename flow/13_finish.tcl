# Filler, final checks and the routed views of the level

source [file join [file dirname [info script]] open.tcl]
load_stage 12_detail_route

# Filler of each threshold voltage, since a gap takes the implant of its neighbours.
# The half-site filler is needed for gaps of one site, though set_dont_use bars xp cells.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced instances are not placed"
}

save_stage 13_finish

# Views for the sign-off and the level above
set final_dir [file join [file dirname $build_dir] final]
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog -remove_cells $fill_cells $final_dir/$level.v

# LEF views for the GDS merge, technology first
set fh [open $final_dir/$level.lefs w]
puts $fh [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] \n]
close $fh
# Parasitics for flat timing and the clock measurement, after every write
# above, since the extraction drops the router's patches
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
puts "wrote $final_dir/$level.odb, .def, .v, .lefs and .spef"
