# Slice partition settings, by stage

# Floorplan
set utilization 0.54
set utilization_rule target
set aspect_ratio 1.0
set core_margin 1.35

# Macros
set macro_halo {2.16 1.08}
set min_row_width 14.0

# Blocks and their views (none inside a slice)
set block_lefs {}
set block_liberty_files {}

# Pins
set pin_sides {
    {* bottom}
}
set pin_layer M5
set pin_edge_clearance 2.0

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set macro_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set macro_grid_halo 0.54

# Taps
set tap_distance 24

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Scan chains as {index clock}, from scan_in[index] to scan_out[index]
set scan_chains {
    {0 clk}
    {1 clk}
}
set scan_enable scan_en
set sync_first_stage *first_stage*

# Placement
set place_density 0.60
