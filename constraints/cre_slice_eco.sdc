# Slice partition constraints of the ECO revision at 1.15 GHz (ps, fF)

# The base constraints with the core period of 869 ps. Uncertainty, derates,
# drivers, loads and the 60% port budgets follow unchanged; scan shift stays at 100 MHz.
set ::eco_core_period 869
source [file join [file dirname [info script]] cre_slice.sdc]
unset ::eco_core_period
