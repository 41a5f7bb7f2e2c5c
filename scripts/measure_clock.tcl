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
# clock pin. The registers behind each bit are also kept by name, for the
# means of the port groups. A clock gate that a port enables counts in the
# bit's range but is no register, so it stays out of the means.
if {$level eq "crosstrack_reader"} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] [arrival $pin]
  }
  if {![dict size $registers]} {
    puts "clock of $level: FAIL, no register clock pins"
    exit 1
  }
  set latencies [dict values $registers]
  set ports {}
  set port_registers {}
  foreach port [get_ports -filter "direction == input" {west_* east_*}] {
    set found {}
    set behind {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
      if {$clock_pin eq ""} continue
      set clock_pin [lindex $clock_pin 0]
      lappend found [arrival $clock_pin]
      if {[dict exists $registers [get_full_name $clock_pin]]} {
        dict set behind [get_full_name $clock_pin] {}
      }
    }
    if {[llength $found]} {
      dict set ports [get_full_name $port] [list capture [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found] [dict keys $behind]]
    }
  }
  foreach port [get_ports -filter "direction == output" {west_* east_*}] {
    set found {}
    set behind {}
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_clock]} continue
      lappend found [arrival $pin]
      if {[dict exists $registers [get_full_name $pin]]} {
        dict set behind [get_full_name $pin] {}
      }
    }
    if {[llength $found]} {
      dict set ports [get_full_name $port] [list launch [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found] [dict keys $behind]]
    }
  }
  dict for {port entry} $ports {
    foreach register [lindex $entry 3] {
      dict set port_registers $register [dict get $registers $register]
    }
  }
  set summary [dict create \
    database $::env(MEASURE_DATABASE) \
    count [llength $latencies] \
    min [tcl::mathfunc::min {*}$latencies] \
    max [tcl::mathfunc::max {*}$latencies] \
    ports $ports \
    registers $port_registers]
  set out [open $::env(MEASURE_PARTITION) w]
  puts $out $summary
  close $out
  puts [format "%s: %d register clock pins, clk port to clock pin %.1f to %.1f ps, %d boundary bits, %d port registers" \
    $level [llength $latencies] [dict get $summary min] [dict get $summary max] [dict size $ports] [dict size $port_registers]]
  puts "clock of $level: figures written for the top"
  exit 0
}

set source [open $::env(MEASURE_PARTITION)]
set partition [read $source]
close $source
foreach key {count min max ports registers} {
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
set top_registers {}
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
  dict set top_registers $name $value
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

# The SoC balances its boundary flops against the mean clock arrival at the
# registers behind each port group, and no sign-off check sees it move, so
# the means are held to those of a reference layout. A partition pin stands
# for the registers behind it, at the top's arrival at that partition's clock
# pin plus their own.
proc partition_registers {instance port} {
  global partition partition_pin
  set found {}
  if {![dict exists $partition ports $port]} {
    return $found
  }
  set base [dict get $partition_pin $instance]
  foreach register [lindex [dict get $partition ports $port] 3] {
    dict set found $instance/$register [expr {$base + [dict get $partition registers $register]}]
  }
  return $found
}

proc registers_at {pin} {
  global top_registers
  set name [get_full_name $pin]
  if {[regexp {^(u_reader[0-9]+)/(.*)$} $name -> instance port]} {
    return [partition_registers $instance $port]
  }
  if {![get_property $pin is_clock]} {
    set pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] 0]
    if {$pin eq ""} {
      return {}
    }
    set name [get_full_name $pin]
  }
  if {![dict exists $top_registers $name]} {
    return {}
  }
  dict create $name [dict get $top_registers $name]
}

set port_groups {
  samples smp_*
  decisions dec_*
  coefficients coef_*
  servo servo_*
  axi {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
  axi_phase axi_phase
}
set arrivals {}
foreach {name patterns} $port_groups {
  if {![llength [get_ports -quiet $patterns]]} {
    puts "arrival of $name: FAIL, no port matches $patterns"
    incr failures
    continue
  }
  set found {}
  foreach port [get_ports -quiet -filter "direction == input" $patterns] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set found [dict merge $found [registers_at $pin]]
    }
  }
  foreach port [get_ports -quiet -filter "direction == output" $patterns] {
    foreach pin [get_fanin -to $port -flat] {
      set partition_output [expr {[string match u_reader* [get_full_name $pin]] && [get_property $pin direction] eq "output"}]
      if {$partition_output || [get_property $pin is_clock]} {
        set found [dict merge $found [registers_at $pin]]
      }
    }
  }
  dict set arrivals $name $found
}
foreach instance [lsort -dictionary [dict keys $partition_pin]] {
  foreach edge {west east} {
    set found {}
    foreach port [dict keys [dict get $partition ports]] {
      if {[string match ${edge}_* $port]} {
        set found [dict merge $found [partition_registers $instance $port]]
      }
    }
    dict set arrivals $instance/$edge $found
  }
}

set tolerance 10
if {[info exists ::env(MEASURE_ARRIVAL_TOLERANCE)] && $::env(MEASURE_ARRIVAL_TOLERANCE) ne ""} {
  set tolerance $::env(MEASURE_ARRIVAL_TOLERANCE)
}
if {![string is double -strict $tolerance]} {
  puts "clock of $level: FAIL, arrival tolerance $tolerance is not a number"
  exit 1
}

# reference lines are the group, its register count and its mean in ps
set reference {}
set compare [expr {[info exists ::env(MEASURE_ARRIVAL_REFERENCE)] && $::env(MEASURE_ARRIVAL_REFERENCE) ne ""}]
if {$compare} {
  if {[catch {open $::env(MEASURE_ARRIVAL_REFERENCE)} source]} {
    puts "arrival reference: FAIL, $source"
    incr failures
  } else {
    set number 0
    foreach line [split [string trimright [read $source] \n] \n] {
      incr number
      if {![regexp {^(\S+) ([0-9]+) (-?[0-9]+\.[0-9]+)$} $line -> name count mean]} {
        puts "arrival reference line $number: FAIL, not a group, count and mean: $line"
        incr failures
      } elseif {[dict exists $reference $name]} {
        puts "arrival reference line $number: FAIL, $name given twice"
        incr failures
      } else {
        dict set reference $name [list $count $mean]
      }
    }
    close $source
  }
  puts [format "clock arrival at the port registers, mean at SS, against %s within %s ps:" \
    $::env(MEASURE_ARRIVAL_REFERENCE) $tolerance]
} else {
  puts "clock arrival at the port registers, mean at SS, no reference:"
}

set lines {}
dict for {name found} $arrivals {
  set count [dict size $found]
  if {!$count} {
    puts [format "  %-16s no registers: FAIL" $name]
    incr failures
    continue
  }
  set total 0.0
  foreach value [dict values $found] {
    set total [expr {$total + $value}]
  }
  set mean [format %.1f [expr {$total / $count}]]
  lappend lines "$name $count $mean"
  set line [format "  %-16s %5d registers, %7.1f ps" $name $count $mean]
  if {!$compare} {
    puts $line
    continue
  }
  if {![dict exists $reference $name]} {
    puts "$line, not in the reference: FAIL"
    incr failures
    continue
  }
  lassign [dict get $reference $name] reference_count reference_mean
  if {!$reference_count} {
    puts "$line, no registers in the reference: FAIL"
    incr failures
    continue
  }
  set delta [format %.1f [expr {$mean - $reference_mean}]]
  set verdict ok
  if {abs($delta) > $tolerance} {
    set verdict FAIL
    incr failures
  }
  puts [format "%s, reference %5d registers, %7.1f ps, moved %+.1f ps, %s" $line $reference_count $reference_mean $delta $verdict]
}
foreach name [dict keys $reference] {
  if {![dict exists $arrivals $name]} {
    puts [format "  %-16s in the reference only: FAIL" $name]
    incr failures
  }
}
if {[info exists ::env(MEASURE_ARRIVALS)] && $::env(MEASURE_ARRIVALS) ne ""} {
  set out [open $::env(MEASURE_ARRIVALS) w]
  puts $out [join $lines \n]
  close $out
}

if {$failures} {
  puts "clock of $level: FAIL, $failures faults"
  exit 1
}
puts "clock of $level: pass"
