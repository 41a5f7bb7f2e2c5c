read_db $::env(MEASURE_DATABASE)

set block [ord::get_db_block]
set level [$block getName]
set period $::env(MEASURE_PERIOD)

proc fail {reason} {
  puts "spare reach of $::level: FAIL, $reason"
  exit 1
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# the area where spares may stand: clear of the core's edge band and of
# every macro grown by the clearance, which also covers the top's channels
set core [$block getCoreArea]
set edge [ord::microns_to_dbu $::env(MEASURE_EDGE)]
set clearance [ord::microns_to_dbu $::env(MEASURE_CLEARANCE)]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc in_spare_area {x y} {
  if {$x < [$::core xMin] + $::edge || $x > [$::core xMax] - $::edge ||
      $y < [$::core yMin] + $::edge || $y > [$::core yMax] - $::edge} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# sort the cells
set kinds {inv buf nand2 nor2 aoi21 oai21 aoi22 flop}
foreach kind $kinds {
  set spares($kind) {}
}
set spare_masters {}
set group_used [dict create]
set group_left [dict create]
set logic_cells {}
set area_cells {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  unset -nocomplain kind
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  # a spare whose output drives a net is logic of a change
  set used 0
  if {[regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} $name -> group kind] && [info exists spares($kind)]} {
    set output [$inst findITerm Y]
    set used [expr {$output != "NULL" && [$output getNet] != "NULL"}]
    dict incr group_used $group $used
    dict incr group_left $group [expr {!$used}]
  }
  if {[info exists kind] && [info exists spares($kind)] && [string match spare_* $name] && !$used} {
    lappend spares($kind) {*}$point
    lappend spare_masters [$master getName]
  } elseif {$used} {
    lappend logic_cells $point
    if {[in_spare_area {*}$point]} {
      lappend area_cells $point
    }
  } elseif {[string match spare_* $name] || [$master isBlock] ||
      [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
    continue
  } else {
    lappend logic_cells $point
    if {[in_spare_area {*}$point]} {
      lappend area_cells $point
    }
    if {[string match registers.* $name] && [regexp {^(DFF|SDF)} [$master getName]]} {
      lappend registers $point
    }
  }
}
foreach kind $kinds {
  if {[llength $spares($kind)] == 0} {
    fail "no spare of kind $kind in $::env(MEASURE_DATABASE)"
  }
}
if {[llength $area_cells] == 0} {
  fail "no logic cells in the spare area of $::env(MEASURE_DATABASE)"
}
if {[llength $registers] == 0} {
  fail "no flops of the register block (registers.*) in $::env(MEASURE_DATABASE)"
}

# wire figures as the flow sets them; the worse of M2 and M3 for each
set rc_file [open $::env(MEASURE_RC)]
set rc_text [read $rc_file]
close $rc_file
set wire_resistance 0
set wire_capacitance 0
foreach layer {M2 M3} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    fail "no resistance and capacitance of $layer in $::env(MEASURE_RC)"
  }
  set wire_resistance [expr {max($wire_resistance, $resistance)}]
  set wire_capacitance [expr {max($wire_capacitance, $capacitance)}]
}

# Drive of the weakest x1 spare at the slow corner, as the delay added per
# fF of load between the two largest loads of its delay tables. The tool's
# own drive resistance is taken from the output slew, which overstates the
# delay about twofold.
set x1_masters [lsort -unique [lmap master $spare_masters {
  if {![string match *x1_* $master]} continue
  set master
}]]
set cell_texts {}
foreach library $::env(MEASURE_LIBERTY) {
  set file [open $library rb]
  set text [read $file]
  close $file
  if {[string match *.gz $library]} {
    set text [zlib gunzip $text]
  }
  foreach master $x1_masters {
    set start [string first "cell ($master)" $text]
    if {$start < 0 || [dict exists $cell_texts $master]} {
      continue
    }
    if {![regexp {time_unit : "1ps"} $text] || ![regexp {capacitive_load_unit \(1,ff\)} $text]} {
      fail "$library is not in ps and fF"
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    dict set cell_texts $master [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  }
}

set drive 0
foreach master $x1_masters {
  if {![dict exists $cell_texts $master]} {
    fail "no Liberty cell $master"
  }
  set tables [regexp -all -inline {cell_(?:rise|fall) \([^)]*\) \{\s*index_1 \("[^"]*"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)} [dict get $cell_texts $master]]
  if {[llength $tables] == 0} {
    fail "no delay tables of $master"
  }
  foreach {match loads values} $tables {
    set loads [split [string map {" " ""} $loads] ,]
    set load_step [expr {[lindex $loads end] - [lindex $loads end-1]}]
    foreach row [regexp -all -inline {"[^"]*"} $values] {
      set row [split [string map {" " "" \" ""} $row] ,]
      set slope [expr {([lindex $row end] - [lindex $row end-1]) / $load_step}]
      if {$slope > $drive} {
        set drive $slope
        set drive_master $master
      }
    }
  }
}
if {$drive <= 0} {
  fail "no drive figure for an x1 spare"
}

# A fix through a spare adds a detour of about 2R of wire driven by the
# spare, t = 2R c Rd + 2 r c R^2 (Elmore). R is the root of t at 5% of the
# period, kohm times fF giving ps.
set share 0.05
set budget [expr {$share * $period}]
set linear [expr {2.0 * $wire_capacitance * $drive}]
set square [expr {2.0 * $wire_resistance * $wire_capacitance}]
set radius [expr {(-$linear + sqrt($linear * $linear + 4.0 * $square * $budget)) / (2.0 * $square)}]
set radius_dbu [ord::microns_to_dbu $radius]
set wire_delay [expr {$square * $radius * $radius}]
puts [format "radius of %s: R = %.2f um, 2R x c x Rd = 2 x %.2f um x %.4f fF/um x %.2f kohm (%s) = %.1f ps, plus 2 x r x c x R^2 = 2 x %.4f kohm/um x %.4f fF/um x (%.2f um)^2 = %.1f ps, together %.1f ps or %g%% of %s ps" \
  $level $radius $radius $wire_capacitance $drive $drive_master [expr {$linear * $radius}] \
  $wire_resistance $wire_capacitance $radius $wire_delay $budget [expr {100 * $share}] $period]

proc nearest {points spare_points} {
  set distances {}
  foreach point $points {
    lassign $point x y
    set best {}
    foreach {spare_x spare_y} $spare_points {
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    lappend distances $best
  }
  return [lsort -integer $distances]
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
}

# spares that changes have used, by group
set used_total 0
foreach group [lsort [dict keys $group_used]] {
  set used [dict get $group_used $group]
  incr used_total $used
  if {$used > 0} {
    puts [format "%s group %s: %d used, %d left" $level $group $used [dict get $group_left $group]]
  }
}
puts "spares of $level: $used_total used by changes, counted as logic"

# reach per kind
puts "spares of $level: [llength $logic_cells] logic cells, [llength $area_cells] of them in the spare area, [llength $registers] registers of the register block"
set far {}
set empty {}
foreach kind $kinds {
  set count [expr {[llength $spares($kind)] / 2}]
  set cell_distances [nearest $logic_cells $spares($kind)]
  set area_distances [nearest $area_cells $spares($kind)]
  set register_distances [nearest $registers $spares($kind)]

  set least {}
  foreach point $registers {
    lassign $point x y
    set within 0
    foreach {spare_x spare_y} $spares($kind) {
      if {abs($x - $spare_x) + abs($y - $spare_y) <= $radius_dbu} {
        incr within
      }
    }
    if {$least eq "" || $within < $least} {
      set least $within
    }
  }

  set register_worst [lindex $register_distances end]
  puts [format "%s %s: %d spares" $level $kind $count]
  puts [format "%s %s: logic cells worst %.2f um" $level $kind [um [lindex $cell_distances end]]]
  puts [format "%s %s: logic cells 95th percentile %.2f um" $level $kind [um [percentile $cell_distances 0.95]]]
  puts [format "%s %s: logic cells in the spare area worst %.2f um" $level $kind [um [lindex $area_distances end]]]
  puts [format "%s %s: logic cells in the spare area 95th percentile %.2f um" $level $kind [um [percentile $area_distances 0.95]]]
  puts [format "%s %s: register block worst %.2f um" $level $kind [um $register_worst]]
  puts [format "%s %s: register block 95th percentile %.2f um" $level $kind [um [percentile $register_distances 0.95]]]
  puts [format "%s %s: register block least within R %d" $level $kind $least]

  if {$register_worst > $radius_dbu} {
    lappend far [format "%s %.2f um" $kind [um $register_worst]]
  }
  if {$least < 1} {
    lappend empty $kind
  }
}

set reasons {}
if {[llength $far]} {
  lappend reasons "a register of the register block is farther than R from [join $far {, }]"
}
if {[llength $empty]} {
  lappend reasons "a register of the register block has none within R of [join $empty {, }]"
}
if {[llength $reasons]} {
  fail [format "R is %.2f um, %s" $radius [join $reasons {, and }]]
}
puts "spare reach of $level: pass"
