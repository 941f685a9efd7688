# ASAP7 kit files and cell choices

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# SRAM abstracts: the build's copies with the supply bars cut back from the pins
set kit_lef_dir [file normalize [file join [file dirname [info script]] .. build kit]]
set macro_lefs [list \
    $kit_lef_dir/fakeregfile_128x64.lef \
    $kit_lef_dir/fakeram7_128x64.lef]

# Slow corner views
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_128x64.lib

set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_R

# Routing tracks that pins and macro origins are put on
set m4_track_offset 0.012
set m4_track_pitch 0.048
set m5_track_offset 0.012
set m5_track_pitch 0.048

# FAx1's pins give V1 corner spacing faults in the routed layout
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}

# Scan flop for each plain flop; x4 with Q gets an inverter behind its QN
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
}
