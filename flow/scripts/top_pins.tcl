set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# samples and coefficients at the heights of reader 0's own west pins, so
# that those wires run straight
set reader [$block findInst u_reader0]
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(smp_data|coef_[a-z]+)(\[[0-9]+\])?$} $name -> port bit]} {
    set box [[$reader findITerm west_$port$bit] getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    lappend placed $name
  }
}

# clock at the middle of the north edge, where the spine starts
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
lappend placed clk

# decisions spread over the top column, one micron apart
set column_left [ord::dbu_to_microns [[[$block findInst u_reader3] getBBox] xMax]]
set decisions [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match dec_* [$bterm getName]]} continue
  $bterm getName
}]]
set x [expr {($column_left + $die_width - [llength $decisions] + 1) / 2}]
foreach name $decisions {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  lappend placed $name
  set x [expr {$x + 1.0}]
}

# servo, AXI, resets and scan on the east edge, evenly over the height
set east {}
foreach group {servo_* axi_* rst_* scan_*} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $group $name] && $name ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  lappend east {*}[lsort -dictionary $names]
}
set others [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || $name in $east || [$bterm getSigType] in {POWER GROUND}} continue
  set name
}]
if {[llength $others]} {
  error "pins: no edge for $others"
}

set track [ord::dbu_to_microns [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]]
set clearance 3.0
set pitch [expr {$track * floor(($die_height - 2 * $clearance) / [llength $east] / $track)}]
set y $clearance
foreach name $east {
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

puts [format "pins: %d on the east edge at %.3f um pitch" [llength $east] $pitch]
