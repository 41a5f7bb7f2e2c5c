# clock wires are estimated on M5, which has a third of the resistance that
# the platform's default gives them
set_wire_rc -clock -layer M5

# the tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers, so their clock pins leave the clock net
# here and join the register tree once it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set gate ""
      foreach source [$net getITerms] {
        if {[$source isOutputSignal] && [string match ICG* [[[$source getInst] getMaster] getName]]} {
          set gate [$source getInst]
        }
      }
      lappend ::sram_clock_pins [list $iterm $gate]
      $iterm disconnect

      # an SRAM's own clock gate leaves the tree too, and takes the place
      # of its clock buffer once the tree is built
      if {$gate ne "" && [[$gate findITerm CLK] getNet] ne "NULL"} {
        [$gate findITerm CLK] disconnect
      }
    }
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
