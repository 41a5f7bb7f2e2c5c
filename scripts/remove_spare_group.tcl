read_db $::env(SPARE_DATABASE)

set block [ord::get_db_block]
set pattern $::env(SPARE_GROUPS)

# a spare's group is its name less the kind and index
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_(tie|[a-z0-9]+_[0-9]+)$} $name -> group]} {
    continue
  }
  if {[regexp $pattern $group]} {
    dict lappend removed $group $inst
  }
}
if {[dict size $removed] == 0} {
  puts "remove spares: FAIL, no spare group matches $pattern in $::env(SPARE_DATABASE)"
  exit 1
}

# spares are dont_touch, which guards them against destruction too
foreach group [lsort [dict keys $removed]] {
  set net [$block findNet "spare_${group}_low"]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  foreach inst [dict get $removed $group] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  puts "remove spares: group $group, [llength [dict get $removed $group]] cells"
}

# the copy serves the measures only, since a removed flop leaves its scan
# chain open
write_db $::env(SPARE_COPY)
