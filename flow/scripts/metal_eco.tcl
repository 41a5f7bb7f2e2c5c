source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
source [file join [file dirname [info script]] spare_eco.tcl]

# wire of changed nets stays on M3 and below
set ::eco_route_top_level 3

spare_inventory
spare_reach_setup $::env(SPARE_REACH)

foreach change $::env(ECO_CHANGES) {
  puts "metal eco: change [file tail $change]"
  source $change
}
if {[llength $::eco_taken] == 0} {
  eco_fail "no change took a spare"
}

# nothing may be added, removed, moved or resized
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    eco_fail "[$inst getName] is [$inst getPlacementStatus]"
  }
}

# the patch timed at placement parasitics, before any wire is drawn
estimate_parasitics -placement
set worst_setup 1e9
set worst_hold 1e9
foreach taken $::eco_taken {
  set spare [lindex $taken 0]
  set pin [get_pins [$spare getName]/Y]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "metal eco: %s setup %.1f hold %.1f" [$spare getName] $setup $hold]
}
set patch_pins [get_pins [lmap taken $::eco_taken { string cat [[lindex $taken 0] getName] /Y }]]
report_checks -through $patch_pins -path_delay max -fields {slew cap} -digits 1
report_checks -through $patch_pins -path_delay min -digits 1
puts [format "metal eco: patch at placement parasitics, worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  eco_fail "the patch misses timing at placement parasitics"
}
if {[llength $::reach_misses] > 0} {
  puts "metal eco: spare reach of the register block not kept for $::reach_misses"
}

write_route_plan $::env(RESULTS_DIR)/6_0_route_plan.txt
report_taken $::env(REPORTS_DIR)/spares_taken.txt
write_db $::env(RESULTS_DIR)/6_0_patched.odb
write_def $::env(RESULTS_DIR)/6_0_patched.def
