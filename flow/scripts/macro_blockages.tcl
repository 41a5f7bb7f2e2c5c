# The macro placer soft-blocks the narrow strips it finds between macros and
# the core edge, which here hold the bus stations and the channel logic, so
# its blockages are taken out; the rows cut at MACRO_ROWS_HALO keep cells off
# the macros.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "macros: $removed soft blockages removed"
