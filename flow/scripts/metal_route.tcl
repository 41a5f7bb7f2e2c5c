# Routes the nets of a metal-only change in a session of their own, with
# every other net held as special wire, so that the router can move none of
# them. The changed nets keep to M2 and M3; a net that keeps its old wire
# gets its new pins as a branch from its old pin nearest to them.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_patched.def
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_eco.tcl]

proc route_fail {message} {
  error "metal route: $message"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# plan
set routed {}
set branches {}
set file [open $::env(RESULTS_DIR)/6_0_route_plan.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set name [lindex $line 1]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    route_fail "no net $name"
  }
  switch [lindex $line 0] {
    route {
      lappend routed $net
    }
    branch {
      lappend branches [list $net [lrange $line 2 end]]
    }
    default {
      route_fail "unknown plan line: $line"
    }
  }
}
close $file

# each branch is a net of its own here, from the old pin nearest to the new
# ones
set branch_file [open $::env(RESULTS_DIR)/6_0_branches.txt w]
foreach branch $branches {
  lassign $branch net new_pins
  set new_iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $new_pins {
    set iterm [$block findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] != $net} {
      route_fail "$pin is not on [$net getName]"
    }
    lappend new_iterms $iterm
    lassign [iterm_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $new_iterms]}] [expr {$sum_y / [llength $new_iterms]}]]
  set nearest {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new_iterms} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm]
    }
  }
  if {$nearest eq ""} {
    route_fail "[$net getName] has no old pin"
  }
  set old_iterm [lindex $nearest 1]
  set branch_net [odb::dbNet_create $block "[$net getName]_branch"]
  foreach iterm [concat [list $old_iterm] $new_iterms] {
    $iterm disconnect
    $iterm connect $branch_net
  }
  puts $branch_file "[$branch_net getName] [$net getName] [iterm_name $old_iterm]"
  puts [format "metal route: branch of %s from %s, %.2f um from its new pins" [$net getName] [iterm_name $old_iterm] \
    [ord::dbu_to_microns [lindex $nearest 0]]]
  lappend routed $branch_net
}
close $branch_file

# the window of the change
set margin [ord::microns_to_dbu $::env(ECO_ROUTE_MARGIN)]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach net $routed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
}
set x0 [expr {int($x0)}]
set y0 [expr {int($y0)}]
set x1 [expr {int($x1)}]
set y1 [expr {int($y1)}]
puts [format "metal route: window (%.2f %.2f) (%.2f %.2f)" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

# every other net is held: special, its wire in the window as special wire
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        route_fail "[$net getName] has a via of the design's own"
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}

set held 0
set held_wires 0
foreach net [$block getNets] {
  if {$net in $routed || [$net isSpecial]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {$box != "NULL" && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
    hold_wire $net
    incr held_wires
  }
  odb::dbWire_destroy $wire
}
puts "metal route: $held nets held, $held_wires of them with wire in the window"

# route the changed nets alone, on M2 and M3
foreach net $routed {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M3
set_net_routing -layers M2-M3 [lmap net $routed { $net getName }]
global_route -verbose
detailed_route -no_timing -bridge_antennas -output_drc $::env(REPORTS_DIR)/6_0_route_drc.rpt -verbose 1

# The new wire: no violation, within the window and on M3 and below. A
# branch meets its own net's held wire at the old pin, which the check sees
# as a short and as small areas, and which is one net once spliced.
set report $::env(REPORTS_DIR)/6_0_route_check.rpt
detailed_route -check_only -no_timing -output_drc $report
set own_pairs {}
set file [open $::env(RESULTS_DIR)/6_0_branches.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    lappend own_pairs [lsort [lrange $line 0 1]]
  }
}
close $file
set file [open $report]
set violations 0
set own 0
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  set nets [lsort -unique [lmap source $sources { regsub {^net:} $source {} }]]
  set mine 0
  foreach pair $own_pairs {
    set outside [lmap net $nets { if {$net in $pair} continue; set net }]
    if {[llength $nets] > 0 && [llength $outside] == 0} {
      set mine 1
    }
  }
  if {$mine} {
    incr own
  } else {
    incr violations
    puts "metal route: violation of $nets"
  }
}
close $file
puts "metal route: $violations violations after routing, and $own where a branch meets its own net"
set faults 0
foreach net $routed {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    puts "metal route: [$net getName] has no wire"
    incr faults
    continue
  }
  set level [wire_top_level $net]
  if {$level > 3} {
    puts "metal route: [$net getName] has wire on routing level $level"
    incr faults
  }
  set box [$wire getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    puts "metal route: [$net getName] leaves the window"
    incr faults
  }
}
foreach net $routed {
  set antenna [check_antennas -net [$net getName]]
  if {$antenna > 0} {
    puts "metal route: [$net getName] breaks the antenna rule"
    incr faults
  }
}
if {$violations > 0 || $faults > 0} {
  route_fail "$violations violations and $faults faults in the new wire"
}

write_def $::env(RESULTS_DIR)/6_0_routes.def
