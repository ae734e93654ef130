# Die and core outline of the compact part, with the netlist's starting utilization
# A die twice as wide as it is high, with release 1.3's margin of 2.16 um and a core height in
# whole row pairs (0.54 um): 191 pairs give a 103.14 um high core and a 214.92 x 107.46 um die
# (23,095.3 um2), the largest such outline under the specification's 23,300 um2, since 192 pairs
# give 216.00 x 108.00 um (23,328 um2); see the specification, section "Compact part". The
# outline is fixed, so a later netlist shows up as a change of the starting utilization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set m 2.16
set die_width 214.92
set die_height 107.46
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.3f x %.3f um (%.1f um2)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height \
  [expr {$die_width * $die_height}]]
