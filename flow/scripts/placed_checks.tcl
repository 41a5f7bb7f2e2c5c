source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures {}

# every endpoint timed
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}

# macros fixed, inside the core, on the grid, in an orientation their LEF
# allows, clear of each other and of the placement rows
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set needs_x [expr {$orient in {MX R180 MXR90 R270}}]
  set needs_y [expr {$orient in {MY R180 MYR90 R270}}]
  set needs_r90 [expr {$orient in {R90 R270 MXR90 MYR90}}]
  if {($needs_x && ![$master getSymmetryX]) || ($needs_y && ![$master getSymmetryY]) ||
      ($needs_r90 && ![$master getSymmetryR90])} {
    lappend failures "macro $name in $orient, which its LEF does not allow"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $box]} {
      lappend failures "macro $name lies on row [$row getName]"
      break
    }
  }
}

# every supply pin on a supply net, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "$net_name grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "placed checks: [llength $failures] faults"
}
puts "placed checks: unconstrained endpoints, macros and supplies clean"
