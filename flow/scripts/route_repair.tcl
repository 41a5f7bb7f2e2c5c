# The router can end with a few markers that its own rounds do not clear,
# most often at a crowded row of macro pins. Every signal net with a pin
# within a micron of a marker loses its wire and is routed again from its
# guides, with every other net in place, so that the pins' access is
# chosen afresh.
proc markers {report} {
  set found {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [lmap source $sources { regsub {^net:} $source {} }]
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend found [list $names $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $found
}

proc nets_near {marker reach} {
  lassign $marker names x0 y0 x1 y1
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu [expr {$x0 - $reach}]]
  set bottom [ord::microns_to_dbu [expr {$y0 - $reach}]]
  set right [ord::microns_to_dbu [expr {$x1 + $reach}]]
  set top [ord::microns_to_dbu [expr {$y1 + $reach}]]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $right || [$box xMax] < $left || [$box yMin] > $top || [$box yMax] < $bottom} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] <= $right && [$pin xMax] >= $left && [$pin yMin] <= $top && [$pin yMax] >= $bottom} {
        lappend nets $net
      }
    }
  }
  lsort -unique $nets
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set found [markers $drc_report]
  if {[llength $found] == 0} {
    break
  }
  set nets {}
  foreach marker $found {
    lappend nets {*}[nets_near $marker 1.0]
  }
  set nets [lsort -unique $nets]
  puts "route: round $round, [llength $found] markers, [llength $nets] nets routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
}

set left [markers $drc_report]
if {[llength $left]} {
  error "route: [llength $left] markers left, first on nets [lindex $left 0 0]"
}
