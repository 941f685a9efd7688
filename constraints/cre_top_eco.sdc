# Top-level constraints of the ECO revision at 1.15 GHz (ps, fF)

# The base constraints with the core period of 869 ps. Port budgets keep their
# shares of the period, the crossings and rst_n are bounded to the new period,
# hclk stays at 2.0 ns and scan shift at 100 MHz.
set ::eco_core_period 869
source [file join [file dirname [info script]] cre_top.sdc]
unset ::eco_core_period
