read_db $::env(MEASURE_DATABASE)

set block [ord::get_db_block]
set limit $::env(MEASURE_LIMIT)
set halo [ord::microns_to_dbu $::env(MEASURE_HALO)]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

set partitions {}
set column_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "crosstrack_reader"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  } elseif {[$master isBlock]} {
    lappend column_macros $inst
  }
}
if {[llength $partitions] != 4} {
  puts "channels: FAIL, expected four partitions, found [llength $partitions]"
  exit 1
}
set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 1 }]

# the top column has no fence, so its west edge is the keep-out of its
# westmost macro, east of the last partition
set last_east [[[lindex $partitions end] getBBox] xMax]
set column_west {}
foreach inst $column_macros {
  set west [expr {[[$inst getBBox] xMin] - $halo}]
  if {$west >= $last_east && ($column_west eq "" || $west < $column_west)} {
    set column_west $west
    set column_macro [$inst getName]
  }
}
if {$column_west eq ""} {
  puts "channels: FAIL, no macro of the top column east of [[lindex $partitions end] getName]"
  exit 1
}

set widths {}
set failures 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend widths [list "[$west getName] to [$east getName]" $width]
}
lappend widths [list "[[lindex $partitions end] getName] to the top column ($column_macro less its halo)" \
  [um [expr {$column_west - $last_east}]]]

foreach item $widths {
  lassign $item name width
  set verdict ok
  if {$width <= 0 || $width > $limit} {
    set verdict over
    incr failures
  }
  puts [format "channel %s: %.3f um, %s" $name $width $verdict]
}

if {$failures} {
  puts "channels: FAIL, $failures of [llength $widths] wider than $limit um"
  exit 1
}
puts "channels: pass, all [llength $widths] at most $limit um"
