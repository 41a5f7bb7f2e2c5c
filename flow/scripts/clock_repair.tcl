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

# An SRAM behind a clock gate goes back on the gate's output, whose clock
# pin the tree has clocked with the registers around it.
set memories [dict create]
foreach item $::sram_clock_pins {
  lassign $item pin net gate
  if {$gate ne ""} {
    set output [[$block findInst $gate] findITerm GCLK]
    $pin connect [$output getNet]
    puts "clock: [[$pin getInst] getName] back on its clock gate $gate"
    continue
  }
  dict lappend memories [$pin getInst] $pin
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
