set block [ord::get_db_block]
set db [ord::get_db]
set halo $::env(MACRO_ROWS_HALO_X)

# cell and macro areas, each flop counted at the size of the scan flop
# that replaces it after the floorplan, since the outline is for the start
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    # no halo below, the macros stand on the south edge
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + $halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
