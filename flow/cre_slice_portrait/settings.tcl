# Portrait slice settings: the landscape slice's, with every pin on the east edge

source [file join [file dirname [info script]] .. cre_slice settings.tcl]

# Pins on M4 along the east edge, south to north in the landscape's west to east order
set pin_sides {
    {* right}
}
set pin_layer M4

# Macros: the east staging pair stands this far in from the pin edge, so the
# pins' wires have room to climb to M6 before they cross it
set pin_strip 2.16
