foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set level [$block getName]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# settings of the level's flow configuration, continuation lines joined; a
# later file overrides an earlier one that it includes
set settings [dict create]
foreach file $::env(CHECK_CONFIG) {
  set config [open $file]
  set text [string map [list "\\\n" " "] [read $config]]
  close $config
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

proc macros_of {master_name} {
  lmap inst $::macros {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set inst
  }
}

# routing layers
set top_layer [dict get {crosstrack_reader M5 crosstrack_top M7} $level]
set supply_layer [dict get {crosstrack_reader M5 crosstrack_top M9} $level]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]

# utilization: cells over the core less macros and their halos
set cell_area 0
foreach inst $cells {
  set box [$inst getBBox]
  incr cell_area [expr {[$box getDX] * [$box getDY]}]
}
set free_area [expr {[$core dx] * [$core dy]}]
foreach inst $macros {
  set box [$inst getBBox]
  set width [expr {min([$box xMax] + $halo_x, [$core xMax]) - max([$box xMin] - $halo_x, [$core xMin])}]
  set height [expr {min([$box yMax] + $halo_y, [$core yMax]) - max([$box yMin] - $halo_y, [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set free_area [expr {$free_area - $width * $height}]
  }
}
set utilization [expr {double($cell_area) / $free_area}]
puts [format "utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] [expr {$free_area / 1e6}]]

# keep-outs: no cell inside a macro's halo
foreach macro $macros {
  set keep [$macro getBBox]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells lie in the halo of [$macro getName]"
  }
}

# the edge and layer of each pin
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return {}
  }
  set box [lindex [$pin getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set edge inside
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  }
  list $edge [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $name]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  lassign $place edge layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    set want [list $edge $supply_layer]
  } elseif {$level eq "crosstrack_reader"} {
    set want [list east M4]
    if {[string match west_* $name]} {
      set want [list west M4]
    } elseif {$name eq "clk"} {
      set want [list north M5]
    }
  } else {
    set want [list east $layer]
    if {[regexp {^(smp|coef)_} $name]} {
      set want [list west M4]
    } elseif {[regexp {^(dec_|clk$)} $name]} {
      set want [list north $layer]
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_number} {
      fail "pin $name is on $layer, above $top_layer"
    }
  }
  if {[list $edge $layer] ne $want} {
    fail "pin $name is on the $edge edge on $layer, not on the [lindex $want 0] edge on [lindex $want 1]"
  }
}

if {$level eq "crosstrack_reader"} {
  # each west bit at the height of the east bit that feeds the same lane of
  # the neighbour; the wider side's extra lane is unpaired
  set widths [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^((west|east)_[^\[]*)(\[[0-9]+\])?$} [$bterm getName] -> port side bit]} {
      dict incr widths $port [expr {$bit ne ""}]
    }
  }
  proc bit {port width index} {
    expr {$width ? "$port\[$index\]" : $port}
  }
  set heights {}
  dict for {port width} $widths {
    if {![string match west_* $port]} continue
    set partner east[string range $port 4 end]
    if {![dict exists $widths $partner]} {
      fail "$port has no partner on the east edge"
      continue
    }
    set partner_width [dict get $widths $partner]
    set shift [expr {max(0, $partner_width - $width)}]
    for {set i 0} {$i < max(1, min($width, $partner_width - $shift))} {incr i} {
      set west_y [lindex [pin_place [bit $port $width $i]] 2]
      set east_y [lindex [pin_place [bit $partner $partner_width [expr {$i + $shift}]]] 2]
      if {$west_y ne $east_y} {
        fail "[bit $port $width $i] and its lane on the east edge are at different heights"
      }
      lappend heights $west_y
    }
  }
  set span [expr {double([tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights]) / [$die dy]}]
  if {$span < 0.8} {
    fail [format "bus pins cover %.0f%% of the edge height" [expr {100 * $span}]]
  }

  if {$utilization < 0.50 || $utilization > 0.65} {
    fail [format "utilization %.1f%% is outside 50 to 65%%" [expr {100 * $utilization}]]
  }
  if {[dict get $settings CORE_UTILIZATION] != 52} {
    fail "the outline is not set at 52% utilization"
  }

  # SRAMs on the south edge of the core, sample buffer to the west, pins
  # turned outwards and towards the logic above
  set clearance [ord::microns_to_dbu 5.0]
  set track [ord::microns_to_dbu 0.048]
  foreach {unit orient} {delay MX bank R180} {
    set found [lmap inst $::macros {
      if {![string match "${unit}.*" [$inst getName]]} continue
      set inst
    }]
    if {[llength $found] != 1} {
      fail "expected one memory in unit $unit, found [llength $found]"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict set sram $unit $box
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is in [$inst getOrient], not $orient"
    }
    if {[$box yMin] - [$core yMin] >= $track} {
      fail "[$inst getName] is not on the south edge of the core"
    }
    if {[$box xMin] - [$core xMin] < $clearance || [$core xMax] - [$box xMax] < $clearance} {
      fail "[$inst getName] is within 5 um of the west or east edge"
    }
  }
  if {[dict size $sram] == 2 &&
      [[dict get $sram delay] xMax] > [[dict get $sram bank] xMin]} {
    fail "the sample buffer is not west of the coefficient bank"
  }
} else {
  # partitions in a row from the west, 12 um channels, margins of 2 to 3 um
  set readers [lmap inst [macros_of crosstrack_reader] { list [[$inst getBBox] xMin] $inst }]
  set readers [lmap item [lsort -integer -index 0 $readers] { lindex $item 1 }]
  if {[llength $readers] != 4} {
    fail "expected four partitions, found [llength $readers]"
  }
  set previous {}
  foreach inst $readers index {0 1 2 3} {
    set box [$inst getBBox]
    if {[$inst getName] ne "u_reader$index"} {
      fail "[$inst getName] is in place $index from the west"
    }
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is in [$inst getOrient], not R0"
    }
    set south [um [expr {[$box yMin] - [$die yMin]}]]
    set north [um [expr {[$die yMax] - [$box yMax]}]]
    if {$south < 2.0 || $south > 3.0 || $north < 2.0 || $north > 3.0} {
      fail "[$inst getName] leaves margins of $south and $north um"
    }
    if {$previous eq ""} {
      set west [um [expr {[$box xMin] - [$die xMin]}]]
      if {$west < 2.0 || $west > 3.0} {
        fail "[$inst getName] leaves a west margin of $west um"
      }
    } else {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel <= 0 || $channel > 12.0} {
        fail "the channel west of [$inst getName] is $channel um"
      }
    }
    set previous $box
  }

  # skew buffers in the top column near its north edge
  foreach inst [macros_of fakeram7_256x32] {
    set box [$inst getBBox]
    if {$previous ne "" && [$box xMin] < [$previous xMax]} {
      fail "[$inst getName] is not in the top column"
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 5.0} {
      fail "[$inst getName] is not near the north edge"
    }
  }

  # west ports at the height of reader 0's pins, so the hop is straight
  set reader [lindex $readers 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(smp_data|coef_[a-z]+)(\[[0-9]+\])?$} $name -> port bit]} continue
    set iterm [$reader findITerm west_$port$bit]
    if {$iterm eq "NULL"} {
      fail "$name has no pin on [$reader getName]"
      continue
    }
    set box [$iterm getBBox]
    if {[lindex [pin_place $name] 2] != ([$box yMin] + [$box yMax]) / 2} {
      fail "$name is not at the height of [$reader getName]/west_$port$bit"
    }
  }
}

# scan chains: from each scan_in bit whose chain is this level's own, through
# the SI pins, past any buffers, to the scan_out bit of the same index
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc next_in_chain {net depth} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_in_chain [$out getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# a flop is on axi_clk when its clock passes the gate of instance divider
proc on_axi_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] && [regexp {^divider[./]} [$driver getName]]} {
      return 1
    }
    set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set own_chains [dict get {crosstrack_reader {0 1 2 3} crosstrack_top {16 17 18 19}} $level]
set lengths {}
foreach index $own_chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set length 0
  set axi_count 0
  while 1 {
    lassign [next_in_chain $net 0] kind item
    if {$kind eq "flop"} {
      if {[dict get $scan_flops [$item getName]]} {
        fail "[$item getName] is on two chains"
        break
      }
      dict set scan_flops [$item getName] 1
      incr length
      incr axi_count [on_axi_clock $item]
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        fail "chain $index ends on $item"
      }
      break
    } else {
      fail "chain $index breaks after $length flops"
      break
    }
  }
  puts "chain $index: $length flops, $axi_count on axi_clk"
  if {$level eq "crosstrack_top" && $index == 19 && $axi_count != $length} {
    fail "chain 19 holds [expr {$length - $axi_count}] flops that are not on axi_clk"
  }
  if {$level eq "crosstrack_top" && $index != 19 && $axi_count} {
    fail "chain $index holds $axi_count flops on axi_clk"
  }
  lappend lengths $length
}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    fail "scan flop $name is on no chain"
  }
}
set regular [expr {$level eq "crosstrack_top" ? [lrange $lengths 0 end-1] : $lengths}]
if {[llength $regular] && [tcl::mathfunc::min {*}$regular] > 0 &&
    [tcl::mathfunc::max {*}$regular] > 1.1 * [tcl::mathfunc::min {*}$regular]} {
  fail "chains differ in length by more than 10%: $lengths"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check of $level: [llength $failures] faults"
  exit 1
}
puts "floorplan check of $level: pass"
