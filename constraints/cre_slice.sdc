# Slice partition constraints (ps, fF), for the modes func and shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "no constraints for mode $mode"
}

# Core clock, at the ECO revision's period where its constraints give one
set core_period 909
if {[info exists ::eco_core_period]} {
    set core_period $::eco_core_period
}
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros come with a typical view only, so their own delays get a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# scan_en is held low in func and high in shift, the only value it takes in each mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.60 * $clk_period}]

# Reset, fill and drain commands
set commands [get_ports {rst_n fill_a_* fill_b_* drain_*}]
set_input_delay {*}$core -max $outside $commands
set_input_delay {*}$core -min 0 $commands

# Result
set results [get_ports res_*]
set_output_delay {*}$core -max $outside $results
set_output_delay {*}$core -min 0 $results

# Scan data, timed in both modes so that no port is left open
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core -max $outside $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core -max $outside $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
