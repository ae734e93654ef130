# Gated SRAM clocks at one corner: transition, arrival and skew at each macro's clock pin

set check_name "sram clocks"
source [file join [file dirname [info script]] timing_session.tcl]

# A layout without extracted parasitics is timed on its estimates with the tree's own delays. Clock
# wires are estimated on M5, where the tree is routed, as the clock-tree run estimates them.
if {$spef eq "none"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set parasitics "placement estimates, propagated clocks"
}

proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc timer_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc picoseconds {value} {
  format %.1f $value
}

# Registers of clk
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  fail "no register on clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set rows [list [list source $corner $design $parasitics]]
lappend rows [list registers $corner [llength $arrivals] [picoseconds [tcl::mathfunc::min {*}$arrivals]] \
  [picoseconds $mean] [picoseconds [tcl::mathfunc::max {*}$arrivals]]]

# SRAM clock pins
# The macro's clock pin is expected to be driven by a buffer whose input the macro's clock gate
# drives. Whatever stands there is written out, and the report judges it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend rows [list sram $corner $name [$master getName] unconnected]
    continue
  }
  set pin [timer_pin $iterm]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks} {
    lappend rows [list sram $corner $name [$master getName] unclocked]
    continue
  }

  set buffer ""
  set gate ""
  set source [driver $iterm]
  if {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    set buffer [$source getInst]
    set source [driver [$buffer findITerm A]]
  }
  if {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    set gate [$source getInst]
  }
  set row [list sram $corner $name [$master getName] clocked \
    [picoseconds [get_property $pin slew_max_rise]] [picoseconds [get_property $pin slew_max_fall]] \
    [picoseconds [get_property $pin arrival_min_rise]] [picoseconds [get_property $pin arrival_max_rise]] \
    [picoseconds [expr {[get_property $pin arrival_max_rise] - $mean}]]]

  if {$gate eq ""} {
    lappend row - - - - -
  } else {
    set gate_clock [get_pins [$gate getName]/CLK]
    set gate_output [get_pins [$gate getName]/GCLK]
    lappend row [$gate getName] [[$gate getMaster] getName] \
      [picoseconds [expr {[get_property $gate_output arrival_max_rise] - [get_property $gate_clock arrival_max_rise]}]] \
      [picoseconds [get_property $gate_clock slew_max]] [picoseconds [get_property $gate_output slew_max]]
  }
  if {$buffer eq ""} {
    lappend row - - -
  } else {
    set buffer_input [get_pins [$buffer getName]/A]
    set buffer_output [get_pins [$buffer getName]/Y]
    lappend row [$buffer getName] [[$buffer getMaster] getName] \
      [picoseconds [expr {[get_property $buffer_output arrival_max_rise] - [get_property $buffer_input arrival_max_rise]}]]
  }
  lappend rows $row
}

# The table is written whole at the end, so that a session that stops leaves none.
set table [open [setting SRAM_CLOCKS_TABLE] w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
