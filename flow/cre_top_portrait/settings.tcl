# Portrait top settings: the landscape top's, for a column of slices on the
# west side and the strip along the east edge

source [file join [file dirname [info script]] .. cre_top settings.tcl]

# Floorplan: a die three times as tall as it is wide
set aspect_ratio 3.0

# Macros: the tag table stands inside the strip, the one macro flush with nothing
set free_macros {*u_tag*}

# Blocks and their views
set slice_cell cre_slice_portrait
set block_views [file join $block_root cre_slice_portrait views]
set block_lefs [list [file join $block_views cre_slice_portrait.lef]]
set block_liberty_files [list [file join $block_views cre_slice_portrait_ss.lib]]

# Pins: data, request, header and credit pins on the east edge, the rest on
# the south edge below the slice column
set pin_sides {
    {ahb_* bottom}
    {clk bottom}
    {hclk bottom}
    {rst_n bottom}
    {hresetn bottom}
    {scan_* bottom}
    {* right}
}
set pin_layer M4
set south_pin_layer M5
