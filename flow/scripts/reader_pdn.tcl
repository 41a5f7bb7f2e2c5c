add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, and M5 straps that the top reaches from above by via
# stacks; no ring, because M4 carries the bus pins along both edges
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps of both nets must reach the rows beside the sample buffer,
# which end 2 um short of it, or those rows are fed from one side alone. A
# grade may move them (PDN_STRAP_OFFSET) to shorten the rows' ends.
set strap_offset [expr {[info exists ::env(PDN_STRAP_OFFSET)] ? $::env(PDN_STRAP_OFFSET) : 0.744}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the SRAMs' supply rails run on M4 across each macro
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
