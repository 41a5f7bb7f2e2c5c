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
    set line [format "hop %-24s %-6s %-9s" $name $way $pin_owner]
    foreach {check delay} {setup max hold min} {
      set result [worst $delay -through $pins]
      if {$result eq ""} {
        append line [format " %s %8s" $check none]
      } else {
        append line [format " %s %8.1f" $check [lindex $result 0]]
      }
    }
    puts $line
  }
}

if {$failures} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: pass"
