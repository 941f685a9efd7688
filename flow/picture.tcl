# Picture of a placed level, from its DEF

source [file join [file dirname [info script]] platform.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
