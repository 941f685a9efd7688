# Pin placement

source [file join [file dirname [info script]] open.tcl]
load_stage 2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/$level/pins.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: [lrange $unplaced 0 9]"
}

save_stage 3_pins
