# Slice grid: M1 and M2 rails, M5 and M6 straps, M6 straps as supply pins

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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Staging SRAMs: their M4 supply bars are horizontal, so M5 straps cross them.
# The grid's halo stays inside the row keep-out, or the core straps stop
# short of the last rail below the macro.
define_pdn_grid -name staging_sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo $macro_grid_halo
add_pdn_stripe -grid staging_sram -layer M5 -width [dict get $macro_strap width] \
    -spacing [dict get $macro_strap spacing] -pitch [dict get $macro_strap pitch] \
    -offset [dict get $macro_strap offset]
add_pdn_connect -grid staging_sram -layers {M4 M5}
add_pdn_connect -grid staging_sram -layers {M5 M6}

pdngen
