set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# port widths by name
set widths [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> port index]} {
    set known 0
    if {[dict exists $widths $port]} {
      set known [dict get $widths $port]
    }
    dict set widths $port [expr {max($index + 1, $known)}]
  } else {
    dict set widths $name 0
  }
}

proc bit_name {port width index} {
  if {$width == 0} {
    return $port
  }
  return "$port\[$index\]"
}

# a west bit and the east bit that feeds the same lane of the neighbour share
# one height, so that every hop crosses its channel straight; lanes shift by
# one at each partition, so samples and coefficients leave their highest west
# lane unpaired and offsets their lowest east lane
set slots {}
set placed {}
foreach bus {smp coef bcast reg offset} {
  foreach port [lsort [dict keys $widths west_${bus}_*]] {
    set partner [string replace $port 0 3 east]
    if {![dict exists $widths $partner]} {
      error "pins: $port has no east partner"
    }
    set west_width [dict get $widths $port]
    set east_width [dict get $widths $partner]
    set shift [expr {max(0, $east_width - $west_width)}]
    for {set i 0} {$i < $shift} {incr i} {
      lappend slots [list {} [bit_name $partner $east_width $i]]
    }
    for {set i 0} {$i < max(1, $west_width)} {incr i} {
      set j [expr {$i + $shift}]
      set east_bit {}
      if {$j < max(1, $east_width)} {
        set east_bit [bit_name $partner $east_width $j]
      }
      lappend slots [list [bit_name $port $west_width $i] $east_bit]
    }
    lappend placed $port $partner
  }
}

# scan and strap pins on the east edge, above the buses
foreach port [lsort [dict keys $widths]] {
  if {$port in $placed || $port eq "clk"} {
    continue
  }
  if {[regexp {^(west|east)_} $port]} {
    error "pins: $port belongs to no known bus"
  }
  set width [dict get $widths $port]
  for {set i 0} {$i < max(1, $width)} {incr i} {
    lappend slots [list {} [bit_name $port $width $i]]
  }
}

# a lane that enters beside the SRAMs must climb a side strip to get past
# them, so slots there are spread thin and the rest packed two M4 tracks
# apart above the macros and their halo
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set track [ord::dbu_to_microns $track_step]
set origin [ord::dbu_to_microns $track_origin]
set corner_clearance 2.0

set macro_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
}
set macro_top [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + $macro_height + $::env(MACRO_ROWS_HALO_Y)}]

set upper_pitch [expr {2 * $track}]
set upper_count [expr {int(($die_height - $corner_clearance - $macro_top) / $upper_pitch)}]
set lower_count [expr {max(0, [llength $slots] - $upper_count)}]
set lower_tracks [expr {$lower_count ? int(($macro_top - $corner_clearance) / $lower_count / $track) : 2}]
if {$lower_tracks < 2} {
  error "pins: [llength $slots] slots do not fit on the edge"
}
set lower_pitch [expr {$lower_tracks * $track}]

set first [expr {$macro_top - $lower_count * $lower_pitch}]
set first [expr {$origin + $track * round(($first - $origin) / $track)}]

# slots are counted rather than heights compared, since the grid rounding of
# the first slot can leave the last lower slot a hair under the macros' top
set index 0
foreach slot $slots {
  if {$index < $lower_count} {
    set y [expr {$first + $index * $lower_pitch}]
  } else {
    set y [expr {$first + $lower_count * $lower_pitch + ($index - $lower_count) * $upper_pitch}]
  }
  lassign $slot west_bit east_bit
  if {$west_bit ne ""} {
    place_pin -pin_name $west_bit -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
  if {$east_bit ne ""} {
    place_pin -pin_name $east_bit -layer M4 -location [list $die_width $y] -force_to_die_boundary
  }
  incr index
}
if {$y > $die_height - $corner_clearance} {
  error "pins: the last slot at $y um is too close to the north edge"
}

# clock from the top's spine, at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

puts [format "pins: %d slots from %.3f to %.3f um, %d at %.3f um pitch beside the SRAMs" \
  [llength $slots] $first $y $lower_count $lower_pitch]
