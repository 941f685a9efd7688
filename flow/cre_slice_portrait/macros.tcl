# Staging SRAMs in two columns facing each other across the lanes: the A pair
# on the west edge, the B pair just inside the east pin edge. Both stacks
# hang from the north edge, which leaves the south end open for the first
# lanes' pins.

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

foreach {operand orientation} {a MY b R0} {
    set stack_top $core_uy
    foreach half {high low} {
        set matches [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *u_stage_${operand}_${half}*]
        if {[llength $matches] != 1} {
            error "expected one staging SRAM for operand $operand, $half half, found [llength $matches]"
        }
        set inst [$block findInst [get_full_name $matches]]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {$stack_top - $height}]
        if {$operand eq "a"} {
            set x $core_lx
        } else {
            set x [expr {$core_ux - $pin_strip - $width}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set stack_top $y
    }
}
