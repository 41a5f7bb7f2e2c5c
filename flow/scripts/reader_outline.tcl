set die_height 119.232

# pitch shared by sites and M5 tracks
set width_step 0.432

source [file join [file dirname [info script]] outline_area.tcl]

# cells take CORE_UTILIZATION percent of the core that macros and halos leave
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set die_width [expr {$width_step * ceil(($cell_area / $utilization + $macro_area) / $die_height / $width_step)}]

# a drop-in replacement keeps the outline of the release that it replaces
if {[info exists ::env(OUTLINE_WIDTH)]} {
  puts [format "outline: %.3f um wide at %.0f%%, held at %.3f um, where the cells start at %.1f%%" \
    $die_width $::env(CORE_UTILIZATION) $::env(OUTLINE_WIDTH) \
    [expr {100.0 * $cell_area / ($::env(OUTLINE_WIDTH) * $die_height - $macro_area)}]]
  set die_width $::env(OUTLINE_WIDTH)
}

# rows reach the die edge, because a margin under the SRAMs would be the only
# horizontal passage below them and would draw lanes out of the side strips;
# the floorplan step takes one way of sizing, so the utilization goes
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset ::env(CORE_UTILIZATION)

puts [format "outline: %.1f um2 of cells, %.1f um2 of macros with halos, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]
