read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spliced.def

set faults [check_wiring]
set report $::env(REPORTS_DIR)/6_0_final_check.rpt
file delete $report
detailed_route -check_only -no_timing -output_drc $report
if {![file exists $report]} {
  error "metal eco: the check wrote no report"
}
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "metal eco: $faults wiring faults and $violations violations in the patched layout"
if {$faults > 0 || $violations > 0} {
  error "metal eco: the patched layout has faults"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
