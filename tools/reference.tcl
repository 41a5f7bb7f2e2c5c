source [file join [file dirname [info script]] libraries.tcl]

set sources [list -top $::env(SYNTH_TOP)]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend sources -blackbox $module
}
read_rtl {*}$sources {*}$::env(SYNTH_FILES)

# scan chains are stitched after placement, the RTL ties these low
if {[llength $::env(REFERENCE_REMOVED_PORTS)]} {
    remove_ports $::env(REFERENCE_REMOVED_PORTS)
}

set out $::env(REFERENCE_OUT)
write_reference -findings $out/in/ref.findings $out/in/ref.v

set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$::env(SYNTH_TOP)'"
puts $job "verilog_design2_top: '$::env(SYNTH_TOP)'"
puts $job "liberty_files: \[[join [lmap file [concat $cell_libraries $macro_libraries] { format '%s' $file }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(SYNTH_THREADS)"
puts $job "budget_wall_s: $::env(REFERENCE_BUDGET)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
