# Top level settings, by stage

# Floorplan: the strip holds its cells and SRAMs at no more than this density
set utilization 0.54
set utilization_rule ceiling
set aspect_ratio [expr {1.0 / 3}]
set core_margin 1.35
set slice_count 4
set max_channel 12.0

# Macros
set macro_halo {2.16 1.08}
set min_row_width 14.0
set queue_gap 0.096

# Blocks and their views
set slice_cell cre_slice
set block_root [file dirname [file dirname $::env(PNR_DIR)]]
set block_views [file join $block_root cre_slice views]
set block_lefs [list [file join $block_views cre_slice.lef]]
set block_liberty_files [list [file join $block_views cre_slice_ss.lib]]

# Pins: the request, header and credit pins take this much of the south edge at its centre
set centre_pin_span 20.0
set pin_sides {
    {ahb_* left}
    {clk left}
    {hclk left}
    {rst_n left}
    {hresetn left}
    {scan_* left}
    {* bottom}
}
set pin_layer M5
set west_pin_layer M4
set pin_pitch_tracks 4

# Power grid
set supply_pin_layer M7
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 at the slices' M6 pitch: at 10.8 um the slices' M6 straps carried current
# up to 5.4 um sideways, and the drop reached 2.0% against 1.5%
set m7_strap {width 0.544 pitch 5.4 offset 2.0}
set macro_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set macro_grid_halo 0.54
set m6_m7_cut_pitch 0.078
set slice_grid_halo 0.54

# Taps
set tap_distance 24

# Clock tree. The registers behind the data ports clock ahead of the mean,
# within the port skew rule, since their inputs come at the mean with no
# minimum delay. The gates of the data stages behind them clock earlier
# still: each stage captures the one before with no logic between, so a
# stage clocked later than the one before costs a hold buffer a bit.
set port_lead 26.0
set leading_gates {u_return_gate.u_cell u_peer_gate.u_cell u_fill_gate.u_cell}
set gate_lead 30.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Scan chains as {index clock}; scan_in[2k+1:2k] pass through slice k
set scan_chains {
    {8 clk}
    {9 clk}
    {10 clk}
    {11 hclk}
}
set scan_enable scan_en
set sync_first_stage *first_stage*

# Placement. At 0.60 the strip's centre below slices 1 and 2, where the
# sequencer, the credit logic and the clock trunk's end meet, filled to 70 to
# 80% after repair and detailed routing ended with 3,701 violations there.
set place_density 0.55
