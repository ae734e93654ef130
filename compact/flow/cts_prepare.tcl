# Spare cells and clock tree preparation of the compact part
# The spares join after the placement gate, whose check of unclocked registers their tied flops
# would fail, and are legalized into the nearest free sites before the tree is built.

set cp_flow_dir [file dirname [file normalize [info script]]]
source [file join $cp_flow_dir spares.tcl]
detailed_placement
check_placement -verbose

# Clock wires are estimated on M5, where the tree is routed, and not with the platform's mean of
# all layers, which overstates their resistance by half.
set_wire_rc -clock -layer M5

# Each SRAM macro's clock comes from the clock gate in its wrapper, which its ce enables. The tree
# builder would balance the seven gates into the register tree as clock-gate sinks, and the macros
# with them. Instead each gate's clock pin is taken off the clock net here; after the tree the gate
# stands beside its macro, drives the macro's own buffer at the clock pin, and is hung on the tree
# net chosen for it (cts_repair.tcl beside this script).
set ::sram_gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_clock [[$inst findITerm clk] getNet]
  if {$macro_clock eq "NULL"} {
    utl::error FLW 940 "SRAM [$inst getName] has no clock net."
  }
  set gate ""
  foreach iterm [$macro_clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 941 "SRAM [$inst getName] is not clocked by a clock gate."
  }
  set gate_clock [$gate findITerm CLK]
  set root [$gate_clock getNet]
  if {$root eq "NULL" || [llength [$root getBTerms]] != 1} {
    utl::error FLW 942 "Clock gate [$gate getName] of SRAM [$inst getName] is not on a clock port's net."
  }
  dict set ::sram_gates [$inst getName] [list [$gate getName] [$root getName]]
  $gate_clock disconnect
}
if {[dict size $::sram_gates] != 7} {
  utl::error FLW 943 "Found [dict size $::sram_gates] gated SRAM clocks, not 7."
}
utl::info FLW 944 "Took the clock pins of [dict size $::sram_gates] SRAM clock gates off the clock net."
