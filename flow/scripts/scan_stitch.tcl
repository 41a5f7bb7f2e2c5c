set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no net on port $name"
  }
  return [$bterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a chain for each scan_in bit that drives nothing yet
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    if {[llength [[$bterm getNet] getITerms]] == 0} {
      lappend chains $index
    }
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan: no free scan_in bit"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# serpentine through strips four rows high, from the east edge
proc order_by_location {insts} {
  set strip_height 1080
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {$y / $strip_height}]
    set along [expr {$strip % 2 ? $x : -$x}]
    lappend keyed [list $strip $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
}

# flops on axi_clk take the last chain to themselves, so that shift never
# mixes the AXI branch with the core tree
set groups {}
if {[llength [get_clocks -quiet axi_clk]]} {
  set axi_insts [lmap cell [all_registers -clock axi_clk -cells] { sta::sta_to_db_inst $cell }]
  set axi_flops {}
  set core_flops {}
  foreach inst $flops {
    if {$inst in $axi_insts} {
      lappend axi_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set flops $core_flops
  set axi_chain [lindex $chains end]
  set chains [lrange $chains 0 end-1]
}

# core flops in bands of equal length, lowest first
set keyed [lmap inst $flops { list [lindex [$inst getLocation] 1] $inst }]
set flops [lmap item [lsort -index 0 -integer $keyed] { lindex $item 1 }]
set band_count [llength $chains]
set total [llength $flops]
for {set k 0} {$k < $band_count} {incr k} {
  set first [expr {$k * $total / $band_count}]
  set last [expr {($k + 1) * $total / $band_count - 1}]
  dict set groups [lindex $chains $k] [order_by_location [lrange $flops $first $last]]
}
if {[info exists axi_chain]} {
  dict set groups $axi_chain [order_by_location $axi_flops]
}

# flops that first capture an asynchronous reset port, past its port
# buffer, stay off chain ends
set reset_stages {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[string match rst*_n [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      lappend reset_stages [$inst getName]
    } elseif {[string match BUF* $master_name] && [$iterm isInputSignal]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

dict for {index chain} $groups {
  if {[llength $chain] == 0} {
    error "scan: chain $index has no flops"
  }
  if {[[lindex $chain end] getName] in $reset_stages} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }

  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }

  # the port's tie cell gives way to a buffer from the last flop
  set out_net [port_net "scan_out\[$index\]"]
  set tie [driver $out_net]
  if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "scan: scan_out\[$index\] is not tied low"
  }
  odb::dbInst_destroy [$tie getInst]
  set last [lindex $chain end]
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$last getMaster] getName] -> flavour
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$flavour] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [$last getName]"
  puts "scan: chain $index has [llength $chain] flops"
}
close $report

# supplies of the new buffers
global_connect
