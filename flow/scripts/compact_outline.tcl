# pitch shared by sites and M5 tracks, and the grid of M4 tracks and rows
# that the height keeps to
set width_step 0.432
set height_step 0.144

source [file join [file dirname [info script]] outline_area.tcl]

# The spare groups come after global placement, so their cells are counted
# here from the group that the spare script makes, one for each grid window
# of the outline and each anchor. Windows over the macros get none, so the
# count errs on the high side.
set spare_script [file join [file dirname [info script]] place_spares.tcl]
set spare_text [read [set channel [open $spare_script]]][close $channel]
regexp {set spare_gates \{([^\}]*)\}} $spare_text -> spare_gates
regexp {set spare_flop (\S+)} $spare_text -> spare_flop
regexp {set tie_master (\S+)} $spare_text -> tie_master
set group_area 0.0
foreach {kind name count} [concat $spare_gates [list flop $spare_flop 1 tie $tie_master 1]] {
  set master [$db findMaster $name]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set group_area [expr {$group_area + $count * $area}]
}
set anchors 0
foreach anchor $::env(SPARE_ANCHORS) {
  incr anchors [expr {[regexp {/([0-9]+)$} $anchor -> count] ? $count : 1}]
}

# The top is a 3:1 rectangle: margins, four partitions with channels and
# the top column in a row, all at the partition's height h.
#   3 (h + 2 margin) = 2 margin + 4 (area / h + channel) + column / h
# The partition's area is its cells at CORE_UTILIZATION percent beside the
# macros, and the column's comes from the top's own outline.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
lassign $::env(TOP_SHAPE) aspect margin channel column_area
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set spare_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set area [expr {($cell_area + $spare_area) / $utilization + $macro_area}]
  set b [expr {2 * $aspect * $margin - 2 * $margin - 4 * $channel}]
  set c [expr {-(4 * $area + $column_area)}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
  set die_height [expr {$height_step * round($die_height / $height_step)}]
  set die_width [expr {$width_step * ceil($area / $die_height / $width_step)}]
  set groups [expr {$anchors + int(ceil($die_width / $pitch_x) * ceil($die_height / $pitch_y))}]
  set spare_area [expr {$groups * $group_area}]
}

# rows reach the die edge, because a margin under the SRAMs would be the only
# horizontal passage below them and would draw lanes out of the side strips;
# the floorplan step takes one way of sizing, so the utilization goes
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset ::env(CORE_UTILIZATION)

puts [format "outline: %.1f um2 of cells, %d spare groups of %.2f um2, %.1f um2 of macros with halos" \
  $cell_area $groups $group_area $macro_area]
puts [format "outline: die %.3f x %.3f um, %.1f um2, for a top of %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {2 * $margin + 4 * ($die_width + $channel) + $column_area / $die_height}] [expr {$die_height + 2 * $margin}]]
