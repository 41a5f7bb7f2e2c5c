source [file join [file dirname [info script]] top_spine.tcl]

# Flat timing reads both levels at once, so the top's input delays count
# from the mean clock arrival over every register, which the partitions'
# registers hold before the column's. The scan and decision inputs feed the
# column's registers with few cells between, so their hold is repaired once
# more with the minimum input delay moved back by that difference
# (FLAT_REFERENCE_OFFSET, in ps); the constraints are then read again.
set outside [at_mean_arrival clk]
set column_inputs [get_ports {scan_in* dec_*}]
set_input_delay {*}$outside -min [expr {-$::env(FLAT_REFERENCE_OFFSET)}] $column_inputs
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The moved input delay can be kept for the later stages, whose setup
# repair would otherwise take hold buffers back on these inputs.
if {![info exists ::env(FLAT_REFERENCE_KEPT)]} {
  source $::env(LAYOUT_SDC_FILE)
  set_propagated_clock [all_clocks]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
