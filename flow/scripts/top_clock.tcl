source [file join [file dirname [info script]] clock_prepare.tcl]

# the partitions hang on a spine of the project's own after the tree is
# built, so the tree here covers the top column's registers, clock gates
# and the divider alone
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "crosstrack_reader"} {
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $::partition_clock_pins] partition clock pins taken off the clock net"
