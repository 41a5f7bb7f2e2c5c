set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner in all three Vt flavours, the first file sets ps and fF
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $cell_libraries

# SRAMs last, their Liberty is in ns and pF
set macro_libraries [lmap macro $::env(SYNTH_MACROS) { file join $lib_dir $macro.lib }]
if {[llength $macro_libraries]} {
    read_liberty $macro_libraries
}
