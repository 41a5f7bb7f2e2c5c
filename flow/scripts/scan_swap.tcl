set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ASAP7 has scan twins only for its QN flops, so DFFHQN and DFFLQN become
# SDFH and SDFL of the same drive and Vt; SI stays open until the chains are
# stitched after global placement
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no SDF${edge}x${drive}_$flavour for [$inst getName]"
  }

  # the masters differ in pins, so a new instance takes the nets and the name
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
