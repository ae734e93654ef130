# Input buffers at the pins, the compact part's edit on its routed block
# A hand-off timing model carries each input pin's wire as one lumped load. The scan inputs'
# first cells stand beside their chains' first flops, up to 90 um from the west pins, and on
# scan_in[5] the model read hold 10.4 ps above the sign-off at TT. Each input other than the
# clocks whose nearest load lies more than 20 um from its pin gets a buffer beside the pin, so
# that the long wire is the block's own and its delay is in the model's arcs. Legalization and
# routing of the new cells and nets follow in the ECO stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {20.0 * $dbu}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  utl::error FLW 960 "No cell BUFx2_ASAP7_75t_L in the libraries."
}

set buffered 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {clk pclk}
      || $net eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    utl::error FLW 961 "Input $name has no placed pin."
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set nearest {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest <= $reach} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master input_buffer_$buffered]
  set inner [odb::dbNet_create $block ${name}_buffered]
  if {$buffer eq "NULL" || $inner eq "NULL"} {
    utl::error FLW 962 "Buffer input_buffer_$buffered or net ${name}_buffered exists already."
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  # beside the pin, inside the core; legalization takes it to the nearest free site
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 963 [format "Input %s: nearest load %.1f um from its pin, buffered by %s." $name \
    [expr {$nearest / double($dbu)}] [$buffer getName]]
  incr buffered
}
global_connect
utl::info FLW 964 "$buffered inputs buffered at their pins."
