set margin 2.976
set channel 12.0
set width_step 0.432

set block [ord::get_db_block]
set halo $::env(MACRO_ROWS_HALO_X)

set partitions {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master getName] eq "crosstrack_reader"} {
    lappend partitions $inst
    set partition_width $width
    set partition_height $height
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {[llength $partitions] != 4} {
  error "outline: expected four partitions, found [llength $partitions]"
}

# partitions and channels in a row from the west, then the top column, as
# wide as the top's own cells need at CORE_UTILIZATION percent beside the
# skew buffers
set die_height [expr {$partition_height + 2 * $margin}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set column_width [expr {($cell_area / $utilization + $macro_area) / ($die_height - 2 * $margin)}]
set die_width [expr {2 * $margin + 4 * ($partition_width + $channel) + $column_width}]
set die_width [expr {$width_step * ceil($die_width / $width_step)}]

# a drop-in replacement keeps the outline of the release that it replaces
if {[info exists ::env(OUTLINE_WIDTH)]} {
  set held_column [expr {$::env(OUTLINE_WIDTH) - 2 * $margin - 4 * ($partition_width + $channel)}]
  puts [format "outline: %.3f um wide at %.0f%%, held at %.3f um, where the top cells start at %.1f%%" \
    $die_width $::env(CORE_UTILIZATION) $::env(OUTLINE_WIDTH) \
    [expr {100.0 * $cell_area / ($held_column * ($die_height - 2 * $margin) - $macro_area)}]]
  set die_width $::env(OUTLINE_WIDTH)
}

# rows everywhere, cut round the partitions, so that margins and channels
# take port buffers, repeaters and the clock spine; the floorplan step takes
# one way of sizing, so the utilization goes
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset ::env(CORE_UTILIZATION)

puts [format "outline: %.1f um2 of top cells, column %.1f um, die %.3f x %.3f um" \
  $cell_area $column_width $die_width $die_height]
