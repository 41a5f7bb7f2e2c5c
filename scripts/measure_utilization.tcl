# The floorplan database holds no spares, since they are made after global
# placement, so their cells are taken from the placed database first and
# added over the floorplan's free area.
set spare_count 0
set spare_area 0
if {[info exists ::env(MEASURE_SPARES_DATABASE)]} {
  read_db $::env(MEASURE_SPARES_DATABASE)
  set spare_block [ord::get_db_block]
  set spare_level [$spare_block getName]
  set spare_core [$spare_block getCoreArea]
  set spare_core [list [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax]]
  foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
      incr spare_count
    }
  }
  ord::clear
}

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
set own_spares 0
set own_spare_area 0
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
    if {[string match spare_* [$inst getName]]} {
      incr own_spares
      incr own_spare_area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
}
if {$cell_count == 0 || $free_area <= 0} {
  puts "utilization of $level: FAIL, no cells or no free core area in $::env(MEASURE_DATABASE)"
  exit 1
}

if {[info exists ::env(MEASURE_SPARES_DATABASE)]} {
  set spare_file [file tail $::env(MEASURE_SPARES_DATABASE)]
  if {$spare_count == 0} {
    puts "utilization of $level: FAIL, no spare cells in $::env(MEASURE_SPARES_DATABASE)"
    exit 1
  }
  if {$spare_level ne $level || $spare_core ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
    puts "utilization of $level: FAIL, $::env(MEASURE_SPARES_DATABASE) is $spare_level on another core area"
    exit 1
  }
  if {$own_spares} {
    puts "utilization of $level: FAIL, $::env(MEASURE_DATABASE) already holds $own_spares spare cells"
    exit 1
  }
  puts [format "%s %s: %d cells, %.1f um2" $level [file tail $::env(MEASURE_DATABASE)] $cell_count [expr {$cell_area / 1e6}]]
  puts [format "%s spares from %s: %d cells, %.1f um2" $level $spare_file $spare_count [expr {$spare_area / 1e6}]]
  set cell_area [expr {$cell_area + $spare_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "%s %s with spares: %.1f um2 over %.1f um2, utilization %.2f%%" \
    $level [file tail $::env(MEASURE_DATABASE)] [expr {$cell_area / 1e6}] [expr {$free_area / 1e6}] $utilization]
} else {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "%s %s: %d cells, %.1f um2, and %d spares, %.1f um2, over %.1f um2, utilization %.2f%%" \
    $level [file tail $::env(MEASURE_DATABASE)] [expr {$cell_count - $own_spares}] \
    [expr {($cell_area - $own_spare_area) / 1e6}] $own_spares [expr {$own_spare_area / 1e6}] \
    [expr {$free_area / 1e6}] $utilization]
}

# The target binds the partition's starting outline only. The outline is a
# whole number of 0.432 um steps, each worth about 0.4 points, so the figure
# may sit up to one point below the target, but from half a point above it
# would round to a figure over the target.
if {![info exists ::env(MEASURE_TARGET)]} {
  puts "utilization of $level: no target, figure only"
  exit 0
}
set target $::env(MEASURE_TARGET)
set lowest [expr {$target - 1.0}]
set highest [expr {$target + 0.5}]
if {$utilization < $lowest || $utilization >= $highest} {
  puts [format "utilization of %s: FAIL, %.2f%% against a target of %s%%, outside %.1f%% to under %.1f%%" \
    $level $utilization $target $lowest $highest]
  exit 1
}
puts [format "utilization of %s: pass, %.2f%% against a target of %s%%, within %.1f%% to under %.1f%%" \
  $level $utilization $target $lowest $highest]
