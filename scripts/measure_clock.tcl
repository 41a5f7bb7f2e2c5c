foreach library $::env(MEASURE_LIBERTY) {
  read_liberty $library
}
read_db $::env(MEASURE_DATABASE)
set level [[ord::get_db_block] getName]
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  puts "$level: parasitics from [file tail $::env(MEASURE_SPEF)]"
} else {
  estimate_parasitics -placement
  puts "$level: parasitics estimated from placement"
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc report_group {name values {count {}}} {
  if {$count eq ""} {
    set count [llength $values]
  }
  puts [format "  %-34s %5d pins, %7.1f to %7.1f ps" $name $count \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Each partition port bit keeps the clock arrival of the flops that launch
# or capture it, so that the top can add its own arrival at the partition's
# clock pin.
if {$level eq "crosstrack_reader"} {
  set latencies [lmap pin [all_registers -clock_pins] { arrival $pin }]
  if {![llength $latencies]} {
    puts "clock of $level: FAIL, no register clock pins"
    exit 1
  }
  set ports {}
  foreach port [get_ports -filter "direction == input" {west_* east_*}] {
    set found [lmap pin [get_fanout -from $port -endpoints_only -flat] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
      if {$clock_pin eq ""} continue
      arrival [lindex $clock_pin 0]
    }]
    if {[llength $found]} {
      dict set ports [get_full_name $port] [list capture [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
    }
  }
  foreach port [get_ports -filter "direction == output" {west_* east_*}] {
    set found [lmap pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_clock]} continue
      arrival $pin
    }]
    if {[llength $found]} {
      dict set ports [get_full_name $port] [list launch [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
    }
  }
  set summary [dict create \
    database $::env(MEASURE_DATABASE) \
    count [llength $latencies] \
    min [tcl::mathfunc::min {*}$latencies] \
    max [tcl::mathfunc::max {*}$latencies] \
    ports $ports]
  set out [open $::env(MEASURE_PARTITION) w]
  puts $out $summary
  close $out
  puts [format "%s: %d register clock pins, clk port to clock pin %.1f to %.1f ps, %d boundary bits" \
    $level [llength $latencies] [dict get $summary min] [dict get $summary max] [dict size $ports]]
  puts "clock of $level: figures written for the top"
  exit 0
}

set source [open $::env(MEASURE_PARTITION)]
set partition [read $source]
close $source
foreach key {count min max ports} {
  if {![dict exists $partition $key]} {
    puts "clock of $level: FAIL, $::env(MEASURE_PARTITION) has no $key"
    exit 1
  }
}
puts [format "partition from %s: %.1f to %.1f ps inside, %d boundary bits" \
  [file tail [dict get $partition database]] [dict get $partition min] [dict get $partition max] \
  [dict size [dict get $partition ports]]]

# insertion delay per clock, partitions through both levels
set groups {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [join [lmap clock [get_property $pin clocks] { get_full_name $clock }] " and "]
  set value [arrival $pin]
  if {[regexp {^(u_reader[0-9]+)/} $name -> instance]} {
    dict set partition_pin $instance $value
    dict lappend groups "clk, registers in $instance" [expr {$value + [dict get $partition min]}] \
      [expr {$value + [dict get $partition max]}]
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups "$clocks, SRAMs" $value
  } else {
    dict lappend groups "$clocks, top flops" $value
  }
}
if {![info exists partition_pin]} {
  puts "clock of $level: FAIL, no partition clock pins"
  exit 1
}

puts "insertion delay from the clk port at SS:"
set failures 0
set worst {}
dict for {name values} $groups {
  if {[string match "*u_reader*" $name]} {
    report_group $name $values [dict get $partition count]
  } else {
    report_group $name $values
  }
  set clock [lindex [split $name ,] 0]
  dict set worst $clock [tcl::mathfunc::max {*}$values [expr {[dict exists $worst $clock] ? [dict get $worst $clock] : 0}]]
}
report_group "clk, partition clock pins" [dict values $partition_pin]
foreach {clock limit} $::env(MEASURE_LIMITS) {
  if {![dict exists $worst $clock]} {
    puts "insertion of $clock: FAIL, no register on it"
    incr failures
    continue
  }
  set value [dict get $worst $clock]
  set verdict [expr {$value <= $limit ? "ok" : "over"}]
  if {$value > $limit} {
    incr failures
  }
  puts [format "insertion of %s: %.1f ps against %s ps, %s" $clock $value $limit $verdict]
}

# Hop skew is the capture clock arrival less the launch one. A partition
# pin's arrival is the top's at its clock pin plus the partition's own.
proc side {pin} {
  global partition partition_pin
  set name [get_full_name $pin]
  if {[regexp {^(u_reader[0-9]+)/(.*)$} $name -> instance port]} {
    if {![dict exists $partition ports $port]} {
      return {}
    }
    lassign [dict get $partition ports $port] kind low high
    set base [dict get $partition_pin $instance]
    return [list $instance [expr {$base + $low}] [expr {$base + $high}]]
  }
  if {![get_property $pin is_clock]} {
    set pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] 0]
    if {$pin eq ""} {
      return {}
    }
  }
  set value [arrival $pin]
  list top $value $value
}

set hops {}
foreach pin [get_pins -filter "direction == output" u_reader*/*] {
  set launch [side $pin]
  if {$launch eq ""} continue
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set capture [side $end]
    if {$capture eq "" || [lindex $capture 0] eq [lindex $launch 0]} continue
    dict lappend hops "[lindex $launch 0] to [lindex $capture 0]" \
      [expr {[lindex $capture 1] - [lindex $launch 2]}] [expr {[lindex $capture 2] - [lindex $launch 1]}]
  }
}
foreach pin [get_pins -filter "direction == input" u_reader*/east_*] {
  set capture [side $pin]
  if {$capture eq ""} continue
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[string match u_reader* [get_full_name $start]] || ![get_property $start is_clock]} continue
    set launch [side $start]
    dict lappend hops "top to [lindex $capture 0]" \
      [expr {[lindex $capture 1] - [lindex $launch 2]}] [expr {[lindex $capture 2] - [lindex $launch 1]}]
  }
}

puts "skew at the partition hops, capture less launch:"
foreach name [lsort -dictionary [dict keys $hops]] {
  set values [dict get $hops $name]
  puts [format "  %-22s %5d pairs, %7.1f to %7.1f ps" $name [expr {[llength $values] / 2}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[dict size $hops] < 8} {
  puts "hops: FAIL, found [dict size $hops] of the 8 hop directions"
  incr failures
}

if {$failures} {
  puts "clock of $level: FAIL, $failures faults"
  exit 1
}
puts "clock of $level: pass"
