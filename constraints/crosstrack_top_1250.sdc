# core clock, 1.25 GHz: the speed grade of the same design, whose neighbours keep
# their delays in ps, so every port budget is that of the 1.1 GHz design
create_clock -name clk -period 800 [get_ports clk]

# the clock gate of instance divider opens every other core cycle, so axi_clk
# is high for half a core period in every second cycle (edges 1, 2 and 5);
# the gate is found by any ICG size or Vt, since the clock tree may resize it
set divider_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[regexp {^divider[./]} [get_full_name $gate]]} {
        lappend divider_gate $gate
    }
}
if {[llength $divider_gate] != 1} {
    error "clock divider: expected one clock gate under divider, found [llength $divider_gate]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# read channel samples
set_input_delay {*}$core_outside -max 410 [get_ports smp_data*]
set_input_delay {*}$core_outside -min 0 [get_ports smp_data*]

# detector and formatter decisions
set_input_delay {*}$core_outside -max 455 [get_ports dec_*]
set_input_delay {*}$core_outside -min 0 [get_ports dec_*]

# equalizer coefficients
set_output_delay {*}$core_outside -max 400 [get_ports {coef_data* coef_valid* coef_beat*}]
set_output_delay {*}$core_outside -min 0 [get_ports {coef_data* coef_valid* coef_beat*}]
set_input_delay {*}$core_outside -max 400 [get_ports coef_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports coef_ready*]

# offsets to servo
set_output_delay {*}$core_outside -max 500 [get_ports servo_*]
set_output_delay {*}$core_outside -min 0 [get_ports servo_*]

# axi_phase leaves by the east edge beside the servo lanes and is read by
# core-clock logic in the SoC, so it takes the servo budget
set_output_delay {*}$core_outside -max 500 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0 [get_ports axi_phase]

# register port
set axi_channels {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
set_input_delay {*}$axi_outside -max 910 [get_ports -filter "direction == input" $axi_channels]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" $axi_channels]
set_output_delay {*}$axi_outside -max 910 [get_ports -filter "direction == output" $axi_channels]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" $axi_channels]

# scan_en is left free here, so layout also closes the shift paths at the core
# period and repairs their hold, and the tester side takes 40% of the period as in shift
set_input_delay {*}$core_outside -max 320 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 320 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# scan_out carries data only while the chains shift, where the shift mode
# times it at 5 ns. In functional operation nothing reads it, and the chains
# of reader 0 end 340 um from the east edge, so its setup is not timed here.
set_false_path -setup -to [get_ports scan_out*]

# scan_in likewise reaches only scan inputs, which take data while the chains
# shift at 5 ns, and the first flops of reader 0 sit 340 um from the east edge
set_false_path -setup -from [get_ports scan_in*]

# both resets are asynchronous at the pins and only feed reset_sync, so the
# wire to its first stage is bounded by one core period and hold is not checked
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
