# Top-level constraints of the 1.20 GHz grade (ps, fF)

# The base constraints with the core period of 833 ps. Port budgets keep their
# shares of the period, the crossings and rst_n are bounded to the new period,
# hclk stays at 2.0 ns and scan shift at 100 MHz.
set ::eco_core_period 833
source [file join [file dirname [info script]] cre_top.sdc]
unset ::eco_core_period
