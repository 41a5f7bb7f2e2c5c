# Release 1.3: a SKEW_MINUS or SKEW_PLUS write whose field [12:0] lies above
# D_MAX (8,163) is refused with SLVERR and leaves the shadow as it was.
#
# The request register node.top.forward_data holds the write flag in bit 46,
# the offset in bits 41 to 32 and the data in bits 31 to 0. A field lies
# above 8,163 when bits 12 to 5 are all 1 and one of bits 4 to 2 is 1:
#   above = d12 & d11 & d10 & d9 & d8 & d7 & d6 & d5 & (d4 | d3 | d2)
# The two end points gate the old terms:
#   refused term of the SLVERR register's hold mux:
#     refused' = refused | (write & skew_word & above)
#   write term of the shadow clock gate's enable (the other term is the
#   core reset, so the first cycle of a reset still loads D_MIN):
#     shadow_write' = shadow_write & ~(skew_word & above)
# Each register has only QN, so a data bit comes as its QN net (inverted)
# or as a buffer or inverter on it, whichever is wired on M3 and below.

set error_flop [register_cell registers.local_error]
set hold_mux [expect_master [net_driver [pin_net $error_flop D]] AO32x*]
if {[pin_net $hold_mux A2] != [pin_net $hold_mux A3]} {
  eco_fail "[$hold_mux getName] does not gate its refused term with local_valid"
}
set refused [pin_net $hold_mux A1]
set refused_gate [expect_master [net_driver $refused] AO331x*]
set skew_word [pin_net $refused_gate A2]

set shadow_gate [block_inst registers.shadow_gate.gate_cell]
set enable_gate [expect_master [net_driver [pin_net $shadow_gate ENA]] AO21x*]
set shadow_write [pin_net $enable_gate A1]

set ::patch_point [inst_centre $hold_mux]
proc data_net {bit polarity} {
  pick_carrier [register_carriers [register_cell "node.top.forward_data\[$bit\]"]] $polarity $::patch_point
}

# above
set none_4_3 [take_spare nor2 [list [data_net 4 positive] [data_net 3 positive]] skew_range_none_4_3]
set any_4_2 [take_spare nand2 [list $none_4_3 [data_net 2 negative]] skew_range_any_4_2]
set not_low [take_spare nand2 [list [data_net 5 positive] $any_4_2] skew_range_not_low]
set low_above [take_spare nor2 [list [data_net 6 negative] $not_low] skew_range_low_above]
set ones_8_7 [take_spare nor2 [list [data_net 8 negative] [data_net 7 negative]] skew_range_ones_8_7]
set ones_10_9 [take_spare nor2 [list [data_net 10 negative] [data_net 9 negative]] skew_range_ones_10_9]
set ones_12_11 [take_spare nor2 [list [data_net 12 negative] [data_net 11 negative]] skew_range_ones_12_11]
set not_high [take_spare nand2 [list $ones_12_11 $ones_10_9] skew_range_not_high]
set not_middle [take_spare nand2 [list $ones_8_7 $low_above] skew_range_not_middle]
set above [take_spare nor2 [list $not_high $not_middle] skew_range_above]
set not_skew_above [take_spare nand2 [list $skew_word $above] skew_range_not_skew_above \
  [list [inst_centre $hold_mux] [inst_centre $enable_gate]]]

# SLVERR: refused | (write & skew_word & above), as an OAI21 of ~write,
# ~(skew_word & above) and ~refused
set not_refused [take_spare inv [list $refused] skew_range_not_refused [list [inst_centre $hold_mux]]]
set refused_new [take_spare oai21 [list [data_net 46 negative] $not_skew_above $not_refused] \
  skew_range_refused [list [inst_centre $hold_mux]]]
move_pin $hold_mux A1 $refused_new

# shadow write
set write_held [take_spare nand2 [list $shadow_write $not_skew_above] skew_range_write_held \
  [list [inst_centre $enable_gate]]]
set write_new [take_spare inv [list $write_held] skew_range_shadow_write [list [inst_centre $enable_gate]]]
move_pin $enable_gate A1 $write_new
