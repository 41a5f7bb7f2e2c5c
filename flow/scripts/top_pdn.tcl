add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# mesh on M8 and M9, whose straps are the supply pins, and rails and M5
# straps for the top's own rows; M6 and M7 carry no straps, so that the
# top's signals cross the partitions there
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.488
# a strap pair every 5.4 um, so that each 16 um bump pad crosses about
# three straps of its rail
# A grade may set its own M8 straps (PDN_M8_STRAPS: width, spacing, pitch
# and offset).
set m8_straps [expr {[info exists ::env(PDN_M8_STRAPS)] ? $::env(PDN_M8_STRAPS) : {1.6 1.1 5.4 2.0}}]
lassign $m8_straps m8_width m8_spacing m8_pitch m8_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# via stacks from M5 to M8 keep their V6 cuts 48 nm apart and their M6
# pads under the 640 nm that M6 allows across its direction; the defaults
# broke both where a 1.6 um M8 strap crosses
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 8

# pdngen's default cuts between M8 and M9 break the wire checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each partition's M5 straps join the mesh by via stacks
define_pdn_grid -name partitions -macro -cells crosstrack_reader -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.08 -max_rows 8

# the skew buffers' supply rails run on M4 across each macro
define_pdn_grid -name memories -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
