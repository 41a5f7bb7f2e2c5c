set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design crosstrack_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == crosstrack_reader" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  puts "flat timing $mode $corner: FAIL, expected four partitions, found [llength $partitions]"
  exit 1
}

# The final netlists carry their clock trees, so the port budgets count
# from the mean clock arrival at the registers. Constraints come before
# parasitics, since a load set later is timed wrongly until the parasitics
# are read again.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
report_parasitic_annotation -report_unannotated

proc worst {delay args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

set failures 0
foreach {check delay} {setup max hold min} {
  set result [worst $delay]
  if {$result eq ""} {
    puts "$mode $corner $check: FAIL, no timed path"
    incr failures
    continue
  }
  lassign $result slack start end
  puts [format "%s %s worst %s %.1f ps, %s to %s" $mode $corner $check $slack $start $end]
  if {$slack < 0} {
    incr failures
  }
}

proc slack_columns {pins} {
  set columns ""
  foreach {check delay} {setup max hold min} {
    set result [worst $delay -through $pins]
    if {$result eq ""} {
      append columns [format " %s %8s" $check none]
    } else {
      append columns [format " %s %8.1f" $check [lindex $result 0]]
    }
  }
  return $columns
}

# each hop is the set of pins on one side of a channel, both directions
set hops [list \
  "ports and u_reader0" {u_reader0/west_*} \
  "u_reader0 and u_reader1" {u_reader1/west_*} \
  "u_reader1 and u_reader2" {u_reader2/west_*} \
  "u_reader2 and u_reader3" {u_reader3/west_*} \
  "u_reader3 and the top" {u_reader3/east_*}]
foreach {name pattern} $hops {
  foreach {direction way} {input into output "out of"} {
    set pins [get_pins -filter "direction == $direction" $pattern]
    set pin_owner [lindex [split [lindex $pattern 0] /] 0]
    puts "[format "hop %-24s %-6s %-9s" $name $way $pin_owner][slack_columns $pins]"
  }
}

# each long bus is the set of its pins on every partition, both edges
set buses [list samples smp coefficients coef broadcast bcast \
  "register requests" reg_req "register responses" reg_rsp offsets offset]
foreach {name key} $buses {
  set patterns {}
  foreach instance $partitions {
    lappend patterns $instance/west_${key}_* $instance/east_${key}_*
  }
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    puts "bus $name: FAIL, no partition pin matches *_${key}_*"
    incr failures
    continue
  }
  puts "[format "bus %-19s %5d pins" $name [llength $pins]][slack_columns $pins]"
}

# Outside delay at every partition edge, counted as the partition's own
# budgets count it: from the mean clock arrival at its registers to the
# arrival at the port buffer (inputs), or from the required time at the port
# buffer back to that mean (outputs). A budget must cover the largest outside
# delay of its edge, and at the least outside delay plus slack of any port
# the inside of the partition would have no slack left. The balanced budget
# lies midway between the two.
proc partition_mean_arrival {instance} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "no register clock pin in $instance"
  }
  return [expr {$sum / $count}]
}

proc port_buffers {instance port direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [list $instance/$port]]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc read_budgets {sdc period} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set budgets {}
  foreach side {west east} {
    foreach direction {input output} {
      if {![regexp "set ${side}_${direction}_budget \\\[expr \\{(\[0-9.\]+) \\* \\\$period\\}\\\]" $text -> share]} {
        error "no ${side}_${direction}_budget in $sdc"
      }
      dict set budgets $side $direction [expr {$share * $period}]
    }
  }
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> uncertainty]} {
    error "no setup uncertainty in $sdc"
  }
  dict set budgets uncertainty $uncertainty
  return $budgets
}

if {$mode eq "func" && $corner eq "slow"} {
  set period [get_property [lindex [get_clocks clk] 0] period]
  set budgets [read_budgets $::env(FLAT_PARTITION_SDC) $period]
  set uncertainty [dict get $budgets uncertainty]
  set edges {}
  foreach instance $partitions {
    set mean [partition_mean_arrival $instance]
    puts [format "mean clock arrival %s %.1f ps" $instance $mean]
    foreach hier_pin [get_pins "$instance/west_* $instance/east_*"] {
      set port [lindex [split [get_full_name $hier_pin] /] end]
      set side [lindex [split $port _] 0]
      set direction [get_property $hier_pin direction]
      set buffers [port_buffers $instance $port [expr {$direction eq "input" ? "input" : "output"}]]
      if {![llength $buffers]} {
        puts "budget: FAIL, no port buffer on $instance/$port"
        incr failures
        continue
      }
      foreach pin $buffers {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} continue
        if {$direction eq "input"} {
          set outside [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $mean}]
        } else {
          set required [expr {min([get_property $pin slack_max_rise] + [get_property $pin arrival_max_rise], \
            [get_property $pin slack_max_fall] + [get_property $pin arrival_max_fall])}]
          set outside [expr {$period - $uncertainty + $mean - $required}]
        }
        set key "$side $direction"
        if {![dict exists $edges $key]} {
          dict set edges $key [list -1e9 {} 1e9 {}]
        }
        lassign [dict get $edges $key] worst_outside worst_pin room room_pin
        if {$outside > $worst_outside} {
          set worst_outside $outside
          set worst_pin "$instance/$port"
        }
        if {$outside + $slack < $room} {
          set room [expr {$outside + $slack}]
          set room_pin "$instance/$port"
        }
        dict set edges $key [list $worst_outside $worst_pin $room $room_pin]
      }
    }
  }
  foreach side {west east} {
    foreach direction {input output} {
      set key "$side $direction"
      if {![dict exists $edges $key]} {
        puts "budget $side $direction: FAIL, no timed port"
        incr failures
        continue
      }
      lassign [dict get $edges $key] outside pin room room_pin
      set balanced [expr {($outside + $room) / 2.0}]
      set budget [dict get $budgets $side $direction]
      set verdict [expr {$outside <= $budget && $budget <= $room ? "ok" : "FAIL"}]
      puts [format "budget %-4s %-6s outside %5.1f%% (%s), room %5.1f%% (%s), balanced %5.1f%%, budget %5.1f%%, %s" \
        $side $direction [expr {100 * $outside / $period}] $pin [expr {100 * $room / $period}] $room_pin \
        [expr {100 * $balanced / $period}] [expr {100 * $budget / $period}] $verdict]
      if {$verdict ne "ok"} {
        incr failures
      }
    }
  }
}

if {$failures} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: pass"
