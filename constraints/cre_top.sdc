# Top-level constraints (ps, fF), for the modes func and shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "no constraints for mode $mode"
}

# Clocks, the core clock at the ECO revision's period where its constraints give one
set core_period 909
if {[info exists ::eco_core_period]} {
    set core_period $::eco_core_period
}
if {$mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period $core_period
    set hclk_period 2000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros come with a typical view only, so their own delays get a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# scan_en is held low in func and high in shift, the only value it takes in each mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Fabric request
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {req_credit req_done}]
set_input_delay {*}$core -min 0 [get_ports {req_credit req_done}]
set request [get_ports {req_valid req_write req_peer req_addr* req_tag*}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $request
set_output_delay {*}$core -min 0 $request

# Read return
set return [get_ports {rtn_valid rtn_tag* rtn_data*}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $return
set_input_delay {*}$core -min 0 $return
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports rtn_credit]
set_output_delay {*}$core -min 0 [get_ports rtn_credit]

# Peer receive
set peer [get_ports {prx_valid prx_chunk* prx_beat* prx_data* prx_push_credit}]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] $peer
set_input_delay {*}$core -min 0 $peer
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports prx_credit]
set_output_delay {*}$core -min 0 [get_ports prx_credit]

# Write data
set write [get_ports {wr_valid wr_data*}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $write
set_output_delay {*}$core -min 0 $write

# AHB-Lite and its reset
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn}]
set_input_delay {*}$fabric -max [expr {0.45 * $hclk_period}] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_output_delay {*}$fabric -max [expr {0.45 * $hclk_period}] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan data, chain 11 on hclk and the others on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max [expr {0.20 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.20 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.20 * $hclk_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max [expr {0.20 * $hclk_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]

# Core reset
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and only reaches reset synchronizers, so its paths are bounded to one core period instead of clocked.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The synchronizers take rst_n at any time, so the asynchronous pin has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The clocks are asynchronous and every crossing ends in a synchronizer or a Gray-coded pointer, so each path is bounded to one core period instead of timed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against, and the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
