# Procedures of a metal-only change: logic is taken from the spare cells
# that the layout placed, never added, and every net whose pins change is
# listed for the routing step.

set ::spare_kinds {inv buf nand2 nor2 aoi21 oai21 aoi22}

# the kinds that can stand in for a function, each with its pins and the
# logical input that each pin takes; an AOI or OAI with joined inputs serves
# as a NOR2 or NAND2
set ::spare_forms {
  inv   {{inv {A 0}} {nand2 {A 0 B 0}} {nor2 {A 0 B 0}}}
  buf   {{buf {A 0}}}
  nand2 {{nand2 {A 0 B 1}} {oai21 {A1 0 A2 0 B 1}}}
  nor2  {{nor2 {A 0 B 1}} {aoi21 {A1 0 A2 0 B 1}} {aoi22 {A1 0 A2 0 B1 1 B2 1}}}
  oai21 {{oai21 {A1 0 A2 1 B 2}}}
  aoi21 {{aoi21 {A1 0 A2 1 B 2}}}
  aoi22 {{aoi22 {A1 0 A2 1 B1 2 B2 3}}}
}

# a stand-in counts as this much further away, in um
set ::spare_stand_in_cost 4.0

proc eco_fail {message} {
  error "metal eco: $message"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# free spares by kind: a spare is free while its output drives nothing
proc spare_inventory {} {
  set ::spare_free [dict create]
  foreach kind $::spare_kinds {
    dict set ::spare_free $kind {}
  }
  set ::spare_group [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} {
      continue
    }
    if {$kind ni $::spare_kinds} {
      continue
    }
    dict set ::spare_group [$inst getName] $group
    set output [$inst findITerm Y]
    if {$output != "NULL" && [$output getNet] == "NULL"} {
      dict lappend ::spare_free $kind $inst
    }
  }
  foreach kind $::spare_kinds {
    puts "metal eco: [llength [dict get $::spare_free $kind]] free spares of kind $kind"
  }
}

# Register-block flops and the reach within which each keeps a free spare of
# every kind. A flop that has no such spare at the start is not held to it.
proc spare_reach_setup {reach_um} {
  set ::spare_reach [ord::microns_to_dbu $reach_um]
  set ::register_points {}
  foreach inst [$::block getInsts] {
    if {[string match registers.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend ::register_points [inst_centre $inst]
    }
  }
  if {[llength $::register_points] == 0} {
    eco_fail "no register-block flops"
  }
  set ::reach_misses {}
}

proc spare_covered {point spares} {
  foreach spare $spares {
    if {[manhattan $point [inst_centre $spare]] <= $::spare_reach} {
      return 1
    }
  }
  return 0
}

# whether taking a spare leaves every register-block flop that had a free
# spare of its kind within the reach with one
proc spare_keeps_reach {spare kind} {
  set free [dict get $::spare_free $kind]
  set rest [lsearch -all -inline -not -exact $free $spare]
  foreach point $::register_points {
    if {[manhattan $point [inst_centre $spare]] > $::spare_reach} {
      continue
    }
    if {![spare_covered $point $rest]} {
      return 0
    }
  }
  return 1
}

# change bookkeeping: new nets, nets that gain pins, nets that lose pins
set ::eco_new_nets {}
set ::eco_gained {}
set ::eco_lost {}
set ::eco_taken {}

proc note_net {list net} {
  if {[lsearch -exact [set $list] $net] < 0} {
    lappend $list $net
  }
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  return {}
}

# Takes a spare for a function of the input nets, nearest to the mean of
# their drivers and of the points in toward, and drives a new net of the
# given name from it.
proc take_spare {function inputs net_name {toward {}}} {
  if {![dict exists $::spare_forms $function]} {
    eco_fail "no spare form for $function"
  }
  set points $toward
  foreach net $inputs {
    set point [driver_centre $net]
    if {$point ne ""} {
      lappend points $point
    }
  }
  if {[llength $points] == 0} {
    eco_fail "$net_name has no placed driver to stand near"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set ideal [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

  # candidates of every form, the nearest first
  set stand_in_cost [ord::microns_to_dbu $::spare_stand_in_cost]
  set candidates {}
  set rank 0
  foreach form [dict get $::spare_forms $function] {
    lassign $form kind pins
    foreach spare [dict get $::spare_free $kind] {
      set cost [expr {[manhattan $ideal [inst_centre $spare]] + $rank * $stand_in_cost}]
      lappend candidates [list $cost $spare $kind $pins]
    }
    incr rank
  }
  if {[llength $candidates] == 0} {
    eco_fail "no free spare can serve as $function"
  }
  set candidates [lsort -integer -index 0 $candidates]
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate cost spare kind pins
    if {[spare_keeps_reach $spare $kind]} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $candidates 0]
    lappend ::reach_misses [list $net_name [lindex $chosen 2]]
    puts "metal eco: $net_name takes the last free [lindex $chosen 2] within reach of some register-block flops"
  }
  lassign $chosen cost spare kind pins

  # cut the tie, join the inputs, drive the new net
  $spare setDoNotTouch 0
  foreach {pin index} $pins {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie != "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      note_net ::eco_lost $tie
    }
    set net [lindex $inputs $index]
    $iterm connect $net
    note_net ::eco_gained $net
  }
  if {[$::block findNet $net_name] != "NULL"} {
    eco_fail "net $net_name exists already"
  }
  set output [odb::dbNet_create $::block $net_name]
  [$spare findITerm Y] connect $output
  $spare setDoNotTouch 1
  lappend ::eco_new_nets $output
  dict set ::spare_free $kind [lsearch -all -inline -not -exact [dict get $::spare_free $kind] $spare]
  lappend ::eco_taken [list $spare $kind $function $net_name]
  set place [inst_centre $spare]
  puts [format "metal eco: %s = %s by %s (%s) at (%.3f, %.3f), %.2f um from its mark" $net_name $function \
    [$spare getName] $kind [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]] \
    [ord::dbu_to_microns [manhattan $ideal $place]]]
  return $output
}

# moves a pin of a start cell onto another net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    eco_fail "[$inst getName]/$pin has no net"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_net ::eco_lost $old
  note_net ::eco_gained $net
  puts "metal eco: [$inst getName]/$pin moves from [$old getName] to [$net getName]"
}

# registers by their RTL name, without the synthesis suffix
proc register_cell {name} {
  foreach inst [$::block getInsts] {
    set full [string map {\\ {}} [$inst getName]]
    if {[string first "${name}\$_" $full] == 0 && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  eco_fail "no register $name"
}

proc block_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    eco_fail "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    eco_fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "[$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    eco_fail "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

# highest routing level of a net's wire, 0 without one
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# A net from the nets that carry a signal, as {net polarity}: those of the
# wanted polarity, and among them one wired on M3 and below, so that it can
# be routed anew, the nearest to the given point first.
proc pick_carrier {carriers polarity point} {
  set best {}
  foreach carrier $carriers {
    lassign $carrier net sign
    if {$sign ne $polarity} {
      continue
    }
    set driver [driver_centre $net]
    set distance [expr {$driver eq "" ? 0 : [manhattan $driver $point]}]
    set high [expr {[wire_top_level $net] > $::eco_route_top_level}]
    lappend best [list $high $distance $net]
  }
  if {[llength $best] == 0} {
    eco_fail "no net carries the signal with polarity $polarity"
  }
  lindex [lsort -index 0 -integer [lsort -index 1 -integer $best]] 0 2
}

# the nets that carry a register's output: its QN, and single buffers and
# inverters on it
proc register_carriers {inst} {
  set qn [pin_net $inst QN]
  set carriers [list [list $qn negative]]
  foreach iterm [$qn getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match spare_* [$load getName]]} {
      continue
    }
    set master [[$load getMaster] getName]
    set output [$load findITerm Y]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      continue
    }
    if {[string match INV* $master]} {
      lappend carriers [list [$output getNet] positive]
    } elseif {[regexp {^BUF} $master]} {
      lappend carriers [list [$output getNet] negative]
    }
  }
  return $carriers
}

# Route plan: new nets and nets that lost a pin are routed anew on M3 and
# below; a net that only gained pins and has wire above M3 keeps its wire
# and gets a branch to the new pins.
proc write_route_plan {file_name} {
  set file [open $file_name w]
  set changed {}
  foreach net [concat $::eco_new_nets $::eco_lost $::eco_gained] {
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
  set routed 0
  set branched 0
  foreach net $changed {
    set top [wire_top_level $net]
    set name [$net getName]
    if {$net in $::eco_new_nets || $top <= $::eco_route_top_level} {
      puts $file "route $name"
      incr routed
    } elseif {$net in $::eco_lost} {
      puts "metal eco: $name lost a pin and has wire up to M$top, so it is routed anew above M$::eco_route_top_level"
      puts $file "route $name"
      incr routed
    } else {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      puts $file "branch $name $pins"
      incr branched
    }
  }
  close $file
  puts "metal eco: route plan of $routed nets routed anew and $branched branched, in [file tail $file_name]"
}

proc report_taken {file_name} {
  set file [open $file_name w]
  puts $file [format "%-32s %-8s %-8s %s" spare kind function net]
  foreach taken $::eco_taken {
    lassign $taken spare kind function net
    puts $file [format "%-32s %-8s %-8s %s" [$spare getName] $kind $function $net]
  }
  close $file
}
