set block [ord::get_db_block]

# the port drives the root of the column's tree alone until the spine joins
set clock_net [[$block findBTerm clk] getNet]
set tree_root [lindex [lmap iterm [$clock_net getITerms] { $iterm getInst }] 0]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc add_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the spine runs along the north margin, where every two neighbouring
# partitions share a repeater in the channel between them and those two
# repeaters share one in the middle channel, so that every partition pin
# lies the same length of wire and the same two stages from the port
set pins [lsort -command {apply {{a b} { expr {[pin_x $a] < [pin_x $b] ? -1 : 1} }}} $::partition_clock_pins]
set spine_y [expr {[microns [[$block getDieArea] yMax]] - 1.5}]
set west_x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins 1]]) / 2}]
set east_x [expr {([pin_x [lindex $pins 2]] + [pin_x [lindex $pins 3]]) / 2}]
set middle [add_buffer clock_spine_middle BUFx16f_ASAP7_75t_L [expr {($west_x + $east_x) / 2}] $spine_y $clock_net]
set west [add_buffer clock_spine_west BUFx12f_ASAP7_75t_L $west_x $spine_y [output_net $middle]]
set east [add_buffer clock_spine_east BUFx12f_ASAP7_75t_L $east_x $spine_y [output_net $middle]]
foreach pin $pins side {west west east east} {
  $pin connect [output_net [set $side]]
}
set spine [list $middle $west $east]
global_connect

# late arrival at the slow corner, the latest of the corners
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# a partition's registers lie behind its pin by the late tree of its view
set view_file [lsearch -inline $::env(SLOW_LIB_FILES) *crosstrack_reader_slow.lib]
if {$view_file eq ""} {
  error "clock: no slow view of the partition among SLOW_LIB_FILES"
}
set view [open $view_file]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)} $text -> partition_tree]} {
  error "clock: $view_file has no max_clock_tree_path"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == crosstrack_reader" *] -filter "name == clk"]
set column_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"]

# Delay buffers go ahead of a root, one BUFx4 at a time, until the mean
# of its sinks comes within 6 ps of the aim. The buffers can then be sized
# together (a list of masters), so that the sinks land nearest the aim in
# steps finer than a whole buffer.
proc delay_chain {prefix root sinks aim x y sizes} {
  set block [ord::get_db_block]
  set delays {}
  set delay_cell BUFx4_ASAP7_75t_L
  while {[mean_arrival $sinks] < $aim - 6.0 && [llength $delays] < 40} {
    set name ${prefix}_[llength $delays]
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$root getName]/A] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set root [$block findInst [get_full_name $delay]]
    lappend delays $root
    estimate_parasitics -placement
  }
  if {[llength $sizes] && [llength $delays]} {
    set best_master $delay_cell
    set best_miss [expr {abs([mean_arrival $sinks] - $aim)}]
    foreach master_name $sizes {
      foreach inst $delays {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
      }
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $sinks] - $aim)}]
      if {$miss < $best_miss} {
        set best_master $master_name
        set best_miss $miss
      }
    }
    foreach inst $delays {
      $inst swapMaster [[ord::get_db] findMaster $best_master]
    }
    estimate_parasitics -placement
    puts "clock: the delay buffers of $prefix are $best_master"
  }
  return $delays
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [$port_box xMin]]
set port_y [microns [$port_box yMin]]

# A drop-in replacement whose partitions' own trees are shorter than those
# of the release it replaces delays the spine as a whole, at the clock port,
# until the partition pins and the latest tree of the partition's view reach
# PARTITION_AIM (ps, as placement estimates the pins). The column's aim is
# then set on its own.
if {[info exists ::env(PARTITION_AIM)]} {
  set spine_delays [delay_chain clock_spine_delay $middle $partition_pins [expr {$::env(PARTITION_AIM) - $partition_tree}] $port_x $port_y \
    [expr {[info exists ::env(SPINE_DELAY_SIZES)] ? $::env(SPINE_DELAY_SIZES) : ""}]]
  lappend spine {*}$spine_delays
  puts [format "clock: partition pins at %.1f ps behind %d spine delay buffers" [mean_arrival $partition_pins] [llength $spine_delays]]
}

set target [expr {[mean_arrival $partition_pins] + $partition_tree}]

# A drop-in replacement aims its column at the arrival that the release it
# replaces had, as placement estimates it, since the partition's latest
# path comes from whichever memory or register its tree clocks last.
if {[info exists ::env(COLUMN_AIM)]} {
  set target $::env(COLUMN_AIM)
}

# the column's tree is shorter than the partitions' own, so buffers go
# ahead of its root until its registers meet the partitions' registers
set root_location [$tree_root getLocation]
set x [microns [lindex $root_location 0]]
set y [microns [lindex $root_location 1]]

# where the tree's root stands far from the clock port, its delay buffers
# go to the port instead, so that the wire that the port drives to the
# spine stays short
if {[info exists ::env(COLUMN_DELAY_AT_PORT)]} {
  set x $port_x
  set y $port_y
}
set delays [delay_chain clock_column_delay $tree_root $column_pins $target $x $y \
  [expr {[info exists ::env(COLUMN_DELAY_SIZES)] ? $::env(COLUMN_DELAY_SIZES) : ""}]]
set column [mean_arrival $column_pins]

puts [format "clock: partition pins at %.1f ps, partition registers about %.1f ps, column registers %.1f ps behind %d buffers" \
  [mean_arrival $partition_pins] $target $column [llength $delays]]

foreach inst [concat $spine $delays] {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[output_net $inst] getName]]
}

source [file join [file dirname [info script]] clock_repair.tcl]
