# SRAM row, pair channels and channel store of the compact part
# The tree's arrangement (flow/macros.tcl): three facing pairs fill the row from the east core
# edge westwards, the west SRAM of a pair R180 and the east one MX, so that both have their pins
# in the shared channel and their read data at the top, and the channel store west of the row with
# its pins west towards the logic. The channel width and the store's height in the row are the
# compact part's settings (COMPACT_CHANNEL_WIDTH in um, COMPACT_STORE south or north), chosen on
# the floorplan candidates' placement and global route (specification, section "Compact part").

set block [ord::get_db_block]
set core [$block getCoreArea]

proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach {name pattern} {COMPACT_CHANNEL_WIDTH {^[0-9]+(\.[0-9]+)?$} COMPACT_STORE {^(south|north)$}} {
  if {![info exists ::env($name)] || ![regexp $pattern $::env($name)]} {
    utl::error FLW 812 "$name is unset or not of the form $pattern."
  }
}
set channel_width $::env(COMPACT_CHANNEL_WIDTH)
set store_place $::env(COMPACT_STORE)

set tone_srams [macros_of $block fakeram_256x128]
set channel_stores [macros_of $block fakeram7_128x64]
if {[llength $tone_srams] != 6 || [llength $channel_stores] != 1} {
  utl::error FLW 811 "expected six fakeram_256x128 and one fakeram7_128x64, found\
    [llength $tone_srams] and [llength $channel_stores]"
}

set sram_width [microns [[[lindex $tone_srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $tone_srams 0] getMaster] getHeight]]
set row_bottom [microns [$core yMin]]
set pair_east [microns [$core xMax]]
set placed {}
for {set pair 2} {$pair >= 0} {incr pair -1} {
  set west_sram [lindex $tone_srams [expr {2 * $pair}]]
  set east_sram [lindex $tone_srams [expr {2 * $pair + 1}]]

  place_macro -macro_name [$east_sram getName] -orientation MX \
    -location [list [expr {$pair_east - $sram_width}] $row_bottom]
  set east_left [microns [lindex [$east_sram getLocation] 0]]

  place_macro -macro_name [$west_sram getName] -orientation R180 \
    -location [list [expr {$east_left - $channel_width - $sram_width}] $row_bottom]
  set west_left [microns [lindex [$west_sram getLocation] 0]]

  lappend placed $east_sram $west_sram
  set pair_east $west_left
}
set row_west $pair_east

# channel store west of the row, pins west towards the logic: on the south core edge, or with its
# top at the row's top, under the north strip
set channel_store [lindex $channel_stores 0]
set store_width [microns [[$channel_store getMaster] getWidth]]
set store_height [microns [[$channel_store getMaster] getHeight]]
if {$store_place eq "south"} {
  set store_bottom $row_bottom
} else {
  set store_bottom [expr {$row_bottom + $sram_height - $store_height}]
}
place_macro -macro_name [$channel_store getName] -orientation R0 \
  -location [list [expr {$row_west - $store_width}] $store_bottom]
lappend placed $channel_store

foreach inst $placed {
  set box [$inst getBBox]
  puts [format "Macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] [$inst getPlacementStatus] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts [format "Floorplan: SRAM pair channels %.2f um wide, channel store %s, SRAM row from %.3f um east" \
  $channel_width $store_place $row_west]

# keep-outs between the macros: hard between the store and the row, soft in the pair channels,
# where only the macros' own pin buffers may go
set boxes [lsort -integer -index 0 [lmap inst $placed {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]
}]]
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] left_x0 left_y0 left_x1 left_y1 left_orient
  lassign [lindex $boxes $i] right_x0 right_y0 right_x1 right_y1 right_orient
  if {$right_x0 <= $left_x1} {
    continue
  }
  set bottom [expr {max($left_y0, $right_y0)}]
  set top [expr {min($left_y1, $right_y1)}]
  set blockage [odb::dbBlockage_create $block $left_x1 $bottom $right_x0 $top]
  if {$left_orient eq "R180" && $right_orient eq "MX"} {
    $blockage setSoft
  }
}
