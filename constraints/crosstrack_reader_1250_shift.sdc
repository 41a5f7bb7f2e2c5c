# scan shift clock, 200 MHz
set period 5000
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

# the same shares as in functional mode, of the shift period
foreach {side input_share output_share} {west 0.61 0.65 east 0.48 0.64} {
  set inputs [get_ports -filter "direction == input" ${side}_*]
  set outputs [get_ports -filter "direction == output" ${side}_*]
  set_input_delay {*}$outside -max [expr {$input_share * $period}] $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [expr {$output_share * $period}] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

set budget [expr {0.6 * $period}]
# scan_en is left free, so that its fall ahead of a capture edge and its
# rise after one are timed at the shift clock, with the functional paths
# that the capture takes
set inputs [get_ports {reader_index* scan_en scan_in*}]
set outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
