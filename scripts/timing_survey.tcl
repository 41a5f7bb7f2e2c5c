set label $::env(SURVEY_LABEL)
set limit [expr {[info exists ::env(SURVEY_LIMIT)] ? $::env(SURVEY_LIMIT) : 0}]

proc fail {reason} {
  puts "survey $::label: FAIL, $reason"
  exit 1
}

proc read_input {command file args} {
  if {![file readable $file]} {
    fail "can't read $file"
  }
  if {[catch {$command {*}$args $file} message]} {
    fail "$command $file: $message"
  }
}

# design
foreach library $::env(SURVEY_LIBERTY) {
  read_input read_liberty $library
}
foreach netlist $::env(SURVEY_NETLIST) {
  read_input read_verilog $netlist
}
if {[catch {link_design $::env(SURVEY_DESIGN)} message] || ![llength [get_cells -quiet *]]} {
  fail "link of $::env(SURVEY_DESIGN): $message"
}

# The netlists carry their clock trees, so port delays count from the mean
# clock arrival, as in flat timing, and constraints come before parasitics.
set clock_tree_built 1
read_input read_sdc $::env(SURVEY_SDC)
if {![llength [all_clocks]]} {
  fail "no clock in $::env(SURVEY_SDC)"
}
set_propagated_clock [all_clocks]

read_input read_spef $::env(SURVEY_SPEF)
if {[info exists ::env(SURVEY_PARTITION_SPEF)]} {
  foreach instance [get_cells -filter "ref_name == crosstrack_reader" *] {
    read_input read_spef $::env(SURVEY_PARTITION_SPEF) -path [get_full_name $instance]
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
set nets [llength [get_nets -hierarchical *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.1 * $nets} {
  fail "parasitics cover too few of $nets nets: [string trim $annotation]"
}
puts "survey $label: $unannotated of $nets nets without parasitics"

if {![llength [find_timing_paths -path_delay max -group_path_count 1]]} {
  fail "no timed path"
}
puts [format "survey %s: clk period %.0f ps, end points listed below %.0f ps" \
  $label [get_property [lindex [get_clocks clk] 0] period] $limit]

# units by end point name, first match wins
set units {
  correlation.* correlator
  solver.mac.* "solver multiplier"
  solver.divider.* "solver divider"
  solver.* "solver other"
  rebuild.* "response rebuild"
  gram.* "gram sums"
  broadcast.* stations
  samples.* stations
  offsets.* stations
  streamer.lanes* stations
  node.* stations
  launch.* stations
}

proc level_of {name} {
  if {[regexp {^(u_reader[0-9]+)/} $name -> instance]} {
    return $instance
  }
  return top
}

proc at_port {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "crosstrack_reader"}]
}

proc unit_of {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[at_port $start] || [at_port $end]} {
    return ports
  }
  set end_name [get_full_name $end]
  if {[level_of [get_full_name $start]] ne [level_of $end_name]} {
    return crossings
  }
  regsub {^u_reader[0-9]+/} $end_name {} local
  foreach {pattern unit} $::units {
    if {[string match $pattern $local]} {
      return $unit
    }
  }
  return other
}

# A pin's arrival query can start a new search, which frees the path ends
# of the last find_timing_paths, so a path is copied out before any such query.
proc path_points {path_end} {
  set clock_pin ""
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      lappend points [list "" "" [get_property $pin direction] [get_property $point arrival]]
    } else {
      set instance [get_cells -of_objects $pin]
      lappend points [list [get_full_name $instance] [get_property $instance ref_name] \
        [get_property $pin direction] [get_property $point arrival]]
      if {[llength $points] == 1} {
        set clock_pin [lindex [get_pins -of_objects $instance -filter "is_clock == 1"] 0]
      }
    }
  }
  return [list $clock_pin $points]
}

# depth, cell and wire delay and leaf cells of one path
proc describe {path delay} {
  lassign $path clock_pin points
  set cell 0.0
  set wire 0.0
  set depth 0
  set cells {}
  if {$clock_pin ne ""} {
    set cell [expr {[lindex $points 0 3] - [get_property $clock_pin arrival_${delay}_rise]}]
  }
  set previous {}
  foreach point $points {
    lassign $point instance master direction arrival
    if {$instance ne ""} {
      dict set cells $instance $master
    }
    if {$previous ne ""} {
      lassign $previous previous_instance previous_arrival previous_direction
      set step [expr {$arrival - $previous_arrival}]
      if {$instance ne "" && $instance eq $previous_instance && $previous_direction eq "input"} {
        set cell [expr {$cell + $step}]
        incr depth
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $instance $arrival $direction]
  }
  return [list $depth $cell $wire $cells]
}

proc vt_mix {cells} {
  set counts {LVT 0 RVT 0 SLVT 0 other 0}
  foreach master [dict values $cells] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
      dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# failing end points by unit
set totals {}
foreach {check delay} {setup max hold min} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set unit [unit_of $path_end]
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts [format "%s %8.1f %-18s %s from %s" $check $slack $unit $end $start]
    if {![dict exists $groups $unit]} {
      dict set groups $unit [dict create count 0 slack $slack start $start end $end \
        path [path_points $path_end] names {}]
    }
    dict with groups $unit {
      incr count
      if {$unit eq "other"} {
        regsub {^u_reader[0-9]+/} $end {} local
        dict incr names [lindex [split $local .] 0]
      }
    }
  }
  dict set totals $check [llength [dict keys $groups]]
  dict for {unit group} $groups {
    dict with group {
      puts [format "%s group %s: %d end points, worst %.1f ps, %s to %s" $check $unit $count $slack $start $end]
      lassign [describe $path $delay] depth cell wire cells
    }
    set data [expr {max($cell + $wire, 1e-3)}]
    puts [format "%s group %s worst path: %d cells deep, cell %.1f ps (%.0f%%), wire %.1f ps (%.0f%%), LVT %d RVT %d SLVT %d other %d" \
      $check $unit $depth $cell [expr {100 * $cell / $data}] $wire [expr {100 * $wire / $data}] \
      {*}[dict values [vt_mix $cells]]]
    if {$unit eq "other"} {
      puts "$check group other units: [dict get $group names]"
    }
  }
}

# unique cells on the failing setup paths, against the SLVT cap
if {[info exists ::env(SURVEY_CONE_PATHS)]} {
  set cones {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
      -endpoint_path_count $::env(SURVEY_CONE_PATHS) -unique_paths_to_endpoint -slack_max $limit] {
    set unit [unit_of $path_end]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set instance [get_cells -of_objects $pin]
        dict set cones $unit [get_full_name $instance] [get_property $instance ref_name]
        dict set cones all [get_full_name $instance] [get_property $instance ref_name]
      }
    }
  }
  dict for {unit cells} $cones {
    set mix [vt_mix $cells]
    puts [format "cone %s: %d cells, LVT %d RVT %d SLVT %d other %d" $unit [dict size $cells] {*}[dict values $mix]]
  }
  set level {}
  foreach instance [get_cells -hierarchical *] {
    set master [get_property $instance ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict set level [get_full_name $instance] $master
    }
  }
  set mix [vt_mix $level]
  set standard [expr {[dict get $mix LVT] + [dict get $mix RVT] + [dict get $mix SLVT]}]
  set room [expr {int(0.35 * $standard) - [dict get $mix SLVT]}]
  set swaps [expr {[dict exists $cones all] ? [dict size [dict get $cones all]] - [dict get [vt_mix [dict get $cones all]] SLVT] : 0}]
  puts [format "cone level: %d standard cells, SLVT %d (%.1f%%), room under 35%% %d, swaps for every failing cone %d" \
    $standard [dict get $mix SLVT] [expr {100.0 * [dict get $mix SLVT] / $standard}] $room $swaps]
}

puts "survey $label: done, [dict get $totals setup] setup and [dict get $totals hold] hold groups"
