read_db $::env(MEASURE_DATABASE)

set block [ord::get_db_block]
set level [$block getName]
set core [$block getCoreArea]
lassign $::env(MEASURE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]

# cell area, placed or not, without taps, fill and decaps
set cell_area 0
set cell_count 0
set free_area [expr {[$core dx] * [$core dy]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax] + $halo_x, [$core xMax]) - max([$box xMin] - $halo_x, [$core xMin])}]
    set height [expr {min([$box yMax] + $halo_y, [$core yMax]) - max([$box yMin] - $halo_y, [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set free_area [expr {$free_area - $width * $height}]
    }
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_count
  }
}
if {$cell_count == 0 || $free_area <= 0} {
  puts "utilization of $level: FAIL, no cells or no free core area in $::env(MEASURE_DATABASE)"
  exit 1
}

set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "%s %s: %d cells, %.1f um2 over %.1f um2, utilization %.1f%%" \
  $level [file tail $::env(MEASURE_DATABASE)] $cell_count [expr {$cell_area / 1e6}] [expr {$free_area / 1e6}] $utilization]

# the target binds the partition's starting outline only; the outline is a
# whole number of 0.432 um steps, each worth about 0.4 points, so the
# starting figure passes within one point of the target
if {![info exists ::env(MEASURE_TARGET)]} {
  puts "utilization of $level: no target, figure only"
  exit 0
}
set target $::env(MEASURE_TARGET)
if {abs($utilization - $target) > 1.0} {
  puts [format "utilization of %s: FAIL, %.1f%% against a target of %s%%" $level $utilization $target]
  exit 1
}
puts [format "utilization of %s: pass, %.1f%% against a target of %s%%" $level $utilization $target]
