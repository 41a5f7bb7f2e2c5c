foreach library $::env(MEASURE_LIBERTY) {
  read_liberty $library
}
read_db $::env(MEASURE_DATABASE)
read_sdc $::env(MEASURE_SDC)

write_verilog $::env(MEASURE_NETLIST)
if {[info exists ::env(MEASURE_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
}
