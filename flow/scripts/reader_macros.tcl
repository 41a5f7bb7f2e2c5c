set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set halo $::env(MACRO_ROWS_HALO_X)

proc find_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${unit}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: expected one macro in unit $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

set sample_buffer [find_macro delay]
set coefficient_bank [find_macro bank]

# the two macros stand side by side on the south edge, one halo apart, with
# their pins turned outwards to the side strips that hold their logic; each
# strip gets a share of the free width in proportion to the pins facing it
set free_width [expr {$core_right - $core_left - [macro_width $sample_buffer] - $halo - [macro_width $coefficient_bank]}]
set share [expr {double([signal_pins $sample_buffer]) / ([signal_pins $sample_buffer] + [signal_pins $coefficient_bank])}]
set site 0.054
set sample_x [expr {$core_left + $site * round($share * $free_width / $site)}]
set bank_x [expr {$sample_x + [macro_width $sample_buffer] + $halo}]

set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step

# pins sit low in an unturned macro, and MX and R180 bring them to the top,
# nearer the logic above
foreach {inst x orient} [list $sample_buffer $sample_x MX $coefficient_bank $bank_x R180] {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient -exact

  # lift onto the M4 tracks of the pins
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      break
    }
  }
  set y [expr {$core_bottom + [ord::dbu_to_microns [expr {($track_origin - $pin_y) % $track_step}]]}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}
