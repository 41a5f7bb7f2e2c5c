set block [ord::get_db_block]
set db [ord::get_db]

# group mix; combinational spares in RVT for the least leakage, the flop in
# the flavour of the design's own flops so that it times like them
set spare_gates {
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set tie_master TIELOx1_ASAP7_75t_R

lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [ord::microns_to_dbu $pitch_x]
set pitch_y [ord::microns_to_dbu $pitch_y]
set clearance [ord::microns_to_dbu $::env(SPARE_CLEARANCE)]
set edge [ord::microns_to_dbu $::env(SPARE_EDGE)]
set ::spare_step [ord::microns_to_dbu 0.5]

# keep-outs: the core's edge band for pin access, and every macro or
# partition grown by the clearance, which also covers the channels
set core [$block getCoreArea]
set ::spare_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::spare_edge $edge
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc spare_site_free {x y} {
  lassign $::spare_core core_x0 core_y0 core_x1 core_y1
  if {$x < $core_x0 + $::spare_edge || $x > $core_x1 - $::spare_edge ||
      $y < $core_y0 + $::spare_edge || $y > $core_y1 - $::spare_edge} {
    return 0
  }
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# the free point of a window nearest to a target, or nothing
proc nearest_free {target_x target_y x0 y0 x1 y1} {
  set step $::spare_step
  set best {}
  set best_distance {}
  for {set x $x0} {$x <= $x1} {incr x $step} {
    for {set y $y0} {$y <= $y1} {incr y $step} {
      if {![spare_site_free $x $y]} {
        continue
      }
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# each flop's clock, for the clock of a group's region; a generated clock's
# registers also count as its master's, so generated clocks come last
set ::spare_flop_clock {}
set clocks [lsort -command {apply {{a b} {
  expr {[get_property $a is_generated] - [get_property $b is_generated]}
}}} [all_clocks]]
foreach clock $clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set ::spare_flop_clock [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}

proc clock_net {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {[get_property $source is_port]} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $source] getNet]
  }
  if {$net eq "NULL"} {
    error "spares: clock $clock has no net at its source"
  }
  return $net
}

# the clock that most of the nearest flops run on
proc region_clock {x y} {
  set keyed {}
  dict for {inst clock} $::spare_flop_clock {
    lassign [$inst getLocation] flop_x flop_y
    lappend keyed [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $clock]
  }
  set votes {}
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 15] {
    dict incr votes [lindex $item 1]
  }
  set best {}
  dict for {clock count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $clock
    }
  }
  return $best
}

# one group at the free point nearest to each grid window's centre
set groups {}
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $pitch_x}]
    set y0 [expr {[$core yMin] + $row * $pitch_y}]
    set x1 [expr {min($x0 + $pitch_x, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch_y, [$core yMax])}]
    set point [nearest_free [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    if {$point ne ""} {
      lappend groups [list "c${column}r${row}" {*}$point [region_clock {*}$point]]
    }
  }
}
set grid_groups [llength $groups]

# the placed cells of a unit (its instances named UNIT.*), the sums of their
# x and y, and the count of its flops on each clock
proc unit_cells {block unit} {
  set cells {}
  set sum_x 0
  set sum_y 0
  set votes {}
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend cells [list $x $y]
      incr sum_x $x
      incr sum_y $y
      if {[dict exists $::spare_flop_clock $inst]} {
        dict incr votes [dict get $::spare_flop_clock $inst]
      }
    }
  }
  return [list $cells $sum_x $sum_y $votes]
}

# the clock of most of a unit's flops
proc unit_clock {unit votes} {
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  if {$clock eq ""} {
    error "spares: unit $unit has no flops"
  }
  return $clock
}

# anchor groups at the centre of each named unit's placed cells, on the
# clock of most of its flops; a unit named twice gets a second group a
# window's quarter beside the first
set anchor_count {}
foreach unit $::env(SPARE_ANCHORS) {
  if {[string match */* $unit]} {
    continue
  }
  lassign [unit_cells $block $unit] cells sum_x sum_y votes
  set count [llength $cells]
  if {$count == 0} {
    error "spares: no placed cells of unit $unit"
  }
  dict incr anchor_count $unit
  set index [dict get $anchor_count $unit]
  set target_x [expr {$sum_x / $count + ($index - 1) * $pitch_x / 4}]
  set target_y [expr {$sum_y / $count}]
  set point [nearest_free $target_x $target_y [expr {$target_x - $pitch_x}] [expr {$target_y - $pitch_y}] \
    [expr {$target_x + $pitch_x}] [expr {$target_y + $pitch_y}]]
  if {$point eq ""} {
    error "spares: no free site near unit $unit"
  }
  set clock [unit_clock $unit $votes]
  lappend groups [list "${unit}${index}" {*}$point $clock]
}

# A unit named as UNIT/N, which placement spreads further than the reach,
# gets N groups at cells of its own far apart: the cell nearest its centre
# first, then each time the cell farthest from those already chosen, by the
# wire's distance, as the reach counts it.
foreach anchor $::env(SPARE_ANCHORS) {
  if {![string match */* $anchor]} {
    continue
  }
  lassign [split $anchor /] unit centres
  lassign [unit_cells $block $unit] cells sum_x sum_y votes
  if {[llength $cells] < $centres} {
    error "spares: unit $unit has fewer placed cells than groups"
  }
  set clock [unit_clock $unit $votes]

  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set nearest {}
  foreach cell $cells {
    lassign $cell x y
    lappend nearest [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  }
  set chosen {}
  while {[llength $chosen] < $centres} {
    set order [expr {[llength $chosen] ? "-decreasing" : "-increasing"}]
    set pick [lindex [lsort -integer $order -indices $nearest] 0]
    lassign [lindex $cells $pick] pick_x pick_y
    lappend chosen [list $pick_x $pick_y]
    set index 0
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {abs($x - $pick_x) + abs($y - $pick_y)}]
      if {[llength $chosen] == 1 || $distance < [lindex $nearest $index]} {
        lset nearest $index $distance
      }
      incr index
    }
  }

  foreach centre $chosen {
    lassign $centre target_x target_y
    set point [nearest_free $target_x $target_y [expr {$target_x - $pitch_x}] [expr {$target_y - $pitch_y}] \
      [expr {$target_x + $pitch_x}] [expr {$target_y + $pitch_y}]]
    if {$point eq ""} {
      error "spares: no free site near unit $unit"
    }
    dict incr anchor_count $unit
    lappend groups [list "${unit}[dict get $anchor_count $unit]" {*}$point $clock]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "spares: scan_en has no net"
}

proc place_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spares: cannot make $name of $master"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Combinational spares take every input from the group's tie cell, leave
# their outputs open and are kept from repair, sizing and removal. The flop
# has its D tied and its clock on the region's root net, and stays free,
# since the tree builder stops on a dont_touch sink; stitching puts it on a
# chain of its domain.
set report [open $::env(REPORTS_DIR)/spares.txt w]
set cells 0
foreach group $groups {
  lassign $group name x y clock
  set tie [place_cell $tie_master "spare_${name}_tie" $x $y]
  set tie_net [odb::dbNet_create $block "spare_${name}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  incr cells

  foreach {kind master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set gate [place_cell $master "spare_${name}_${kind}_$index" $x $y]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $gate setDoNotTouch 1
      incr cells
    }
  }

  set flop [place_cell $spare_flop "spare_${name}_flop_0" $x $y]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm CLK] connect [clock_net $clock]
  $tie_net setDoNotTouch 1
  incr cells

  puts $report [format "group %s %.3f %.3f %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock]
}
close $report

puts "spares: [llength $groups] groups ($grid_groups on the grid), $cells cells"
global_connect

source [file join [file dirname [info script]] scan_stitch.tcl]
