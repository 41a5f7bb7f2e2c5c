# core clock, 1.25 GHz: the speed grade of the same design, in the outline,
# pins and port budgets by share of the 1.1 GHz one
set period 800
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty files hold a typical view only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets by edge from flat timing at 800 ps, each midway between the
# largest outside delay that flat timing found at that edge and the budget
# at which the inside of some partition would run out of slack (bus plan,
# partition budgets). The west edge of reader 0 meets the die's ports and the
# east edge of reader 3 the top column, so those edges need more outside.
# Release 1.7's partition tree spreads its registers wider about their mean,
# so the samples reach reader 0 at 59.3% of the period past that mean, and
# its west inputs take 61% where release 1.4's took 59%.
set west_input_budget [expr {0.61 * $period}]
set west_output_budget [expr {0.65 * $period}]
set east_input_budget [expr {0.48 * $period}]
set east_output_budget [expr {0.64 * $period}]

foreach side {west east} {
  set inputs [get_ports -filter "direction == input" ${side}_*]
  set outputs [get_ports -filter "direction == output" ${side}_*]
  set_input_delay {*}$outside -max [set ${side}_input_budget] $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [set ${side}_output_budget] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# the strap and the scan ports come straight from the top and keep the first
# cut's 60%
set budget [expr {0.6 * $period}]
set inputs [get_ports {reader_index* scan_en scan_in*}]
set outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
