# Floorplan: outline from the netlist's area, rows and tracks

source [file join [file dirname [info script]] open.tcl]
load_netlist
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $scan_map {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cells %.1f um2, macros and blocks %.1f um2" $cell_area $macro_area]

source $flow_dir/$level/outline.tcl
set sites [expr {round($core_width / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {round($core_height / $row_height)}]

# Add rows until the north core edge lands on the M4 track step. Macros set
# flush against it then keep their M4 pins on tracks.
while {round(($core_margin + $rows * $row_height) * 1000) % round($m4_track_pitch * 1000)} {
    incr rows
}
set core_height [expr {$rows * $row_height}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
    $die_ux $die_uy $core_width $core_height $rows $sites]

save_stage 1_floorplan
