# Release 1.1: STATUS bit 1 (registers.overflow_seen) is write-1-to-clear,
# and a STATUS write is answered with OKAY (registers.local_error stays 0).
#
# The request register that synthesis shares between the local unit and the
# chain (node.top.forward_data) holds the write flag in bit 46, the register
# offset in bits 41 to 32 and the data in bits 31 to 0. Every register here
# has only an inverted output, so each term below is built from QN.
# Both edits gate the old next state of a register:
#   local_error   D' = D & ~status_write
#   overflow_seen D' = D & ~(status_write & wdata[1] & ~skew_overflow)
# where status_write = local_valid & local_write & (offset == 9), and
# skew_overflow = skew_minus.overflow | skew_plus.overflow. An overflow in the
# clearing cycle leaves the bit set, and the core reset still clears it,
# since the old D is 0 in reset.

set request node.top.forward_data
proc request_bit {bit} {
  return [pin_net [register_cell "$::request\[$bit\]"] QN]
}

# offset 9 is 0b0000001001; any_low is 1 unless valid, write, offset
# bit 0 and offset bit 3 are all 1
add_gate eco1_any_low OR4x1_ASAP7_75t_L Y [dict create \
  A [pin_net [register_cell node.local_valid] QN] \
  B [request_bit 46] \
  C [request_bit 32] \
  D [request_bit 35]]
add_gate eco1_zeros_low AND5x1_ASAP7_75t_L Y [dict create \
  A [request_bit 33] \
  B [request_bit 34] \
  C [request_bit 36] \
  D [request_bit 37] \
  E [request_bit 38]]
add_gate eco1_zeros_high AND3x1_ASAP7_75t_L Y [dict create \
  A [request_bit 39] \
  B [request_bit 40] \
  C [request_bit 41]]
add_gate eco1_offset_other NAND2x1_ASAP7_75t_L Y [dict create \
  A [pin_net [block_inst eco1_zeros_low] Y] \
  B [pin_net [block_inst eco1_zeros_high] Y]]

# local_error: D & (any_low | offset_other)
gate_before [register_cell registers.local_error] D eco1_error OA21x2_ASAP7_75t_L Y B [dict create \
  A1 [pin_net [block_inst eco1_any_low] Y] \
  A2 [pin_net [block_inst eco1_offset_other] Y]]

# overflow_seen: D & (any_low | offset_other | ~wdata[1] | skew_overflow)
add_gate eco1_skew_overflow NAND2x1_ASAP7_75t_L Y [dict create \
  A [pin_net [register_cell skew_minus.overflow] QN] \
  B [pin_net [register_cell skew_plus.overflow] QN]]
add_gate eco1_keep OR4x1_ASAP7_75t_L Y [dict create \
  A [pin_net [block_inst eco1_any_low] Y] \
  B [pin_net [block_inst eco1_offset_other] Y] \
  C [request_bit 1] \
  D [pin_net [block_inst eco1_skew_overflow] Y]]
gate_before [register_cell registers.overflow_seen] D eco1_overflow AND2x2_ASAP7_75t_L Y A [dict create \
  B [pin_net [block_inst eco1_keep] Y]]
