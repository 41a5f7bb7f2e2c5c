# scan shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is left free, so that its fall ahead of a capture edge and its
# rise after one are timed at the shift clock, with the functional paths
# that the capture takes. The divider is then taken to pass every clk edge,
# as it does in shift, which times the AXI flops' capture at half its period.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the skew buffer Liberty holds a typical view only, so it carries 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and their enable, 40% of the shift period for the tester and
# its wiring
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports keep their functional budgets against the shift clock,
# so that no input is left unbounded while the chains shift
set_input_delay {*}$outside -max 410 [get_ports smp_data*]
set_input_delay {*}$outside -min 0 [get_ports smp_data*]
set_input_delay {*}$outside -max 455 [get_ports dec_*]
set_input_delay {*}$outside -min 0 [get_ports dec_*]
set_output_delay {*}$outside -max 400 [get_ports {coef_data* coef_valid* coef_beat*}]
set_output_delay {*}$outside -min 0 [get_ports {coef_data* coef_valid* coef_beat*}]
set_input_delay {*}$outside -max 400 [get_ports coef_ready*]
set_input_delay {*}$outside -min 0 [get_ports coef_ready*]
set_output_delay {*}$outside -max 500 [get_ports {servo_* axi_phase}]
set_output_delay {*}$outside -min 0 [get_ports {servo_* axi_phase}]

# register port
set axi_channels {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
set_input_delay {*}$outside -max 910 [get_ports -filter "direction == input" $axi_channels]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $axi_channels]
set_output_delay {*}$outside -max 910 [get_ports -filter "direction == output" $axi_channels]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $axi_channels]

# both resets are asynchronous at the pins and only feed reset_sync, so the
# wire to its first stage is bounded by one core period and hold is not checked
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
