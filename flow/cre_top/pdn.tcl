# Top grid: the slice's grid in the strip, M7 straps over the whole block as
# supply pins, and the slices' M6 pins joined to the M7 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
    -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
    -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] \
    -offset [dict get $m6_strap offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] \
    -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The tool's own via arrays between M6 and M7 break the V6 spacing rule, so
# the cut pitch is given here and in the slice grid below
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Strip SRAMs: M5 straps across their horizontal M4 supply bars
define_pdn_grid -name strip_sram -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_128x64} -halo $macro_grid_halo
add_pdn_stripe -grid strip_sram -layer M5 -width [dict get $macro_strap width] \
    -spacing [dict get $macro_strap spacing] -pitch [dict get $macro_strap pitch] \
    -offset [dict get $macro_strap offset]
add_pdn_connect -grid strip_sram -layers {M4 M5}
add_pdn_connect -grid strip_sram -layers {M5 M6}

# Slices, joined from M7 only. The halo keeps the channels' M6 straps off the
# slice edge. Cut at the edge, a strap was trimmed back to its last M7 via and
# could end within the 72 nm that wide M6 needs from the slice's obstruction.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_cell -halo $slice_grid_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
