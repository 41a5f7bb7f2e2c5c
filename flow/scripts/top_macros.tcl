set margin 2.976
set channel 12.0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set halo $::env(MACRO_ROWS_HALO_X)

# by instance name, u_reader0 first
set readers {}
set skew_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    crosstrack_reader { lappend readers [list [$inst getName] $inst] }
    fakeram7_256x32 { lappend skew_buffers [list [$inst getName] $inst] }
  }
}
set readers [lmap item [lsort -dictionary -index 0 $readers] { lindex $item 1 }]
set skew_buffers [lmap item [lsort -dictionary -index 0 $skew_buffers] { lindex $item 1 }]

# unturned, so that each west edge faces its neighbour's east edge across
# a straight channel
set x $margin
foreach inst $readers {
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0 -exact
  puts [format "macros: %s at %.3f %.3f R0" [$inst getName] $x $margin]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$x + $width + $channel}]
}

# Partition outputs that the top leaves unread are kept out of repair, which
# would otherwise hang a buffer with no load on each at global route.
set unread 0
foreach inst $readers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 1
      incr unread
    }
  }
}
puts "macros: $unread unread partition outputs kept out of repair"

# skew buffers near the north edge of the column, where the decisions
# enter, with their pins turned in towards the column
set column_left $x
set column_right [expr {$die_right - $margin}]
set site 0.054
foreach inst $skew_buffers side {west east} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$side eq "west"} {
    set left [expr {$column_left + $halo}]
    set orient MY
  } else {
    set left [expr {$column_right - $halo - $width}]
    set orient R0
  }
  set left [expr {$site * floor($left / $site)}]
  set bottom [expr {0.048 * floor(($die_top - $margin - $height) / 0.048)}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $left $bottom $orient]
}
