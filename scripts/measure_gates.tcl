foreach library $::env(MEASURE_LIBERTY) {
  read_liberty $library
}
read_db $::env(MEASURE_DATABASE)
set level [[ord::get_db_block] getName]
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock gate's enable is timed against the gate's own clock pin, which
# the tree reaches ahead of the gate's registers. Copies that the tree
# builder made of one gate (a suffix of digits or _clone) form one group.
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set group [regsub -all {[^A-Za-z0-9]+} [regsub {^clone_[0-9]+_} $name {}] _]
  dict lappend groups $group $name
}
if {[dict size $groups] == 0} {
  puts "clock gates of $level: FAIL, no clock gate found"
  exit 1
}

set faults 0
set period [get_property [get_clocks clk] period]
puts [format "clock gates of %s at a %.0f ps period, enable setup slack at SS:" $level $period]
dict for {group names} $groups {
  set worst ""
  foreach name $names {
    set cell [string map {[ \\[ ] \\]} $name]
    set slack [get_property [get_pins $cell/ENA] slack_max]
    set clock [get_property [get_pins $cell/CLK] arrival_max_rise]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_clock $clock
    }
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "ok"}]
  if {$worst < 0} {
    incr faults
  }
  puts [format "  %-60s %3d gates, clock pin at %6.1f ps, worst slack %7.1f ps, %s" $group [llength $names] $worst_clock $worst $verdict]
}
if {$faults} {
  puts "clock gates of $level: FAIL, $faults groups"
  exit 1
}
puts "clock gates of $level: pass"
