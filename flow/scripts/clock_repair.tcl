# each SRAM gets a clock buffer of its own beside the leaf buffer of its
# nearest register, driven from the same net, so that it is clocked with
# the registers around it while its pins, 25 fF each, stay off their leaf
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: [$net getName] has no driver"
}

# A leaf buffer can sit behind a clock gate, so a leaf counts as ungated
# only if buffers alone lead from it back to the clock port.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source [[driver $net] getInst]
    if {![string match BUF* [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 1
}

# registers on ungated leaves, since a buffer beside a clock gate would
# clock the SRAM only when the gate opens
set block [ord::get_db_block]
set register_clocks {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {[ungated [$clock_pin getNet]]} {
      lappend register_clocks $clock_pin
    }
  }
}

set memories [dict create]
set gates [dict create]
foreach item $::sram_clock_pins {
  lassign $item pin gate
  dict lappend memories [$pin getInst] $pin
  if {$gate ne ""} {
    dict set gates [$pin getInst] $gate
  }
}
dict for {memory pins} $memories {
  lassign [pin_center [lindex $pins 0]] x y
  set best ""
  foreach clock_pin $register_clocks {
    lassign [pin_center $clock_pin] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock_pin
      set best_distance $distance
    }
  }
  set leaf [[driver [$best getNet]] getInst]

  # A gated SRAM's clock gate stands where its buffer would. The gate is
  # slower than a buffer, so it is fed from the level of the tree, up to
  # three buffers above the leaf, at which the SRAM is clocked nearest to
  # the leaf's registers.
  if {[dict exists $gates $memory]} {
    set gate [dict get $gates $memory]
    $gate swapMaster [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICGx4]]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach pin $pins {
      $pin connect [[$gate findITerm GCLK] getNet]
    }
    set feeds [list [[$leaf findITerm A] getNet]]
    while {[llength $feeds] < 4 && [llength [[lindex $feeds end] getBTerms]] == 0} {
      set parent [[driver [lindex $feeds end]] getInst]
      if {![string match BUF* [[$parent getMaster] getName]]} {
        break
      }
      lappend feeds [[$parent findITerm A] getNet]
    }
    set clock_input [$gate findITerm CLK]
    set memory_pin "[$memory getName]/[[[lindex $pins 0] getMTerm] getName]"
    set target [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
    set chosen ""
    foreach feed $feeds {
      $clock_input connect $feed
      estimate_parasitics -placement
      set miss [expr {abs([get_property [get_pins $memory_pin] arrival_max_rise] - $target)}]
      if {$chosen eq "" || $miss < $chosen_miss} {
        set chosen $feed
        set chosen_miss $miss
      }
    }
    $clock_input connect $chosen
    puts [format "clock: %s on its gate %s from %s, %.1f ps from the registers of %s" [$memory getName] [$gate getName] \
      [$chosen getName] $chosen_miss [$leaf getName]]
    continue
  }

  set name "[$memory getName]_clock"
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "clock: %s on %s beside %s, %.1f um from %s" [$memory getName] $name [$leaf getName] \
    [ord::dbu_to_microns $best_distance] [[$best getInst] getName]]
}
global_connect

# port budgets follow the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
