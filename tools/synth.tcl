# Synthesis of one level, set up by tools.mk through SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Slow corner libraries, the macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, so registers land on DFFHQN cells that are swapped for SDFH after the floorplan.
# FAx1's pins leave V1 cuts closer corner to corner than the DRC deck allows once routed, so it is barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* FAx1_ASAP7*}

# Registers keep their names and polarity for the equivalence and reset checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register groups with a shared enable
# Groups under 16 bits keep their multiplexer, which holds the slice to about 150 gates.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Sources, with the blocks that stay black boxes at this level
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
foreach block $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $block
}

# Constraints of the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis takes a late derate 5% above the layout's, which leaves room for what placement loses and for the 869 ps revision.
set_timing_derate -late 1.10

synthesize -stages $out/stages
write_hints $out/hints

# Netlist and reports
write_netlist $out/$top.v
file copy -force $::env(SYNTH_SDC) $out/$top.sdc
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
