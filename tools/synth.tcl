source [file join [file dirname [info script]] libraries.tcl]

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap, and
# scan flops come only from layout
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

set_thread_count $::env(SYNTH_THREADS)

# aim at 90% of the period, since at 100% synthesis spends every spare
# picosecond on area and leaves layout no margin for the tree and wires
set_layout_estimate -figures {aim 0.9}

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [list -top $::env(SYNTH_TOP)]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend sources -blackbox $module
}
read_rtl {*}$sources {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set out $::env(SYNTH_OUT)
synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
