source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)

# every start cell keeps its place, and its nets' pins are kept to find the
# nets that an edit touches
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_pins [$net getName] [net_pins $net]
}

# registers by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set suffix [string first {$_} $name]
  if {$suffix > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [string range $name 0 [expr {$suffix - 1}]]] $inst
  }
}

proc register_cell {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc block_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# the net on a pin of a register or a gate
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# a new gate; inputs maps each input pin to a net, and the output drives a
# new net named after the gate
proc add_gate {name master_name output inputs} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block ${name}_y]
  [$inst findITerm $output] connect $net
  lappend ::new_cells $inst
  return $inst
}

# a gate in front of a pin: the pin's old net enters the gate at old_input
proc gate_before {target pin name master_name output old_input inputs} {
  set old_net [pin_net $target $pin]
  dict set inputs $old_input $old_net
  set gate [add_gate $name $master_name $output $inputs]
  set iterm [$target findITerm $pin]
  $iterm disconnect
  $iterm connect [pin_net $gate $output]
  return $gate
}

proc report_paths_through {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
          -path_delay min_max -format end
      }
    }
  }
}

# fill goes back once the new cells are placed
remove_fillers

# edits
global_route -start_incremental
set new_cells {}
foreach change $::env(ECO_CHANGES) {
  puts "eco: change [file tail $change]"
  source $change
}

# placed cells on the signal nets of a cell, and their centres
proc connected_centres {inst} {
  set centres {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst == $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centres
}

# New cells start at the mean place of the cells that they connect, and
# detailed placement moves only them, into the nearest free sites.
proc place_new_cells {cells} {
  foreach round {1 2} {
    foreach inst $cells {
      set centres [connected_centres $inst]
      if {[llength $centres] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach centre $centres {
        incr sum_x [lindex $centre 0]
        incr sum_y [lindex $centre 1]
      }
      $inst setLocation [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]
      $inst setPlacementStatus PLACED
    }
  }

  foreach inst $cells {
    if {![$inst isPlaced]} {
      error "eco: [$inst getName] connects no placed cell"
    }
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc report_new_cells {cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    foreach centre [connected_centres $inst] {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
    puts [format "eco: placed %s %s at (%.3f, %.3f), farthest connected cell %.2f um" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [expr {double($farthest) / $dbu}]]
  }
}

place_new_cells $new_cells
report_new_cells $new_cells
global_connect
global_route -end_incremental

# Touched paths are repaired for setup and hold at the global route's
# parasitics. Start cells are held, and so are the nets of start cells alone
# unless ECO_REPAIR is all, so repair can only size new cells and buffer
# their nets. The release was signed off, so the flow's margins would
# otherwise send repair into paths that no change touched.
estimate_parasitics -global_routing
puts "eco: paths through the new cells before repair"
report_paths_through $new_cells

set repair_scope [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "touched"}]
set touched_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
if {$repair_scope ne "all"} {
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
      lappend held $net
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

global_route -start_incremental
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $new_cells} {
    lappend repaired $inst
  }
}
puts "eco: repair added [llength $repaired] cells"
if {[llength $repaired] > 0} {
  place_new_cells $repaired
  report_new_cells $repaired
  global_connect
}
global_route -end_incremental
set new_cells [concat $new_cells $repaired]

# fill again, then free the wires of every net whose pins changed
filler_placement $fill_masters
check_placement -verbose

set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $new_cells] new cells, [llength $rerouted] nets to route"
puts "eco: nets to route: [join $rerouted { }]"

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

estimate_parasitics -global_routing
puts "eco: paths through the new cells after routing"
report_paths_through $new_cells
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_route.odb
