# Slice partition constraints of the 1.20 GHz grade (ps, fF)

# The base constraints with the core period of 833 ps. Uncertainty, derates,
# drivers, loads and the 60% port budgets follow unchanged; scan shift stays at 100 MHz.
set ::eco_core_period 833
source [file join [file dirname [info script]] cre_slice.sdc]
unset ::eco_core_period
