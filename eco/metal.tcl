# Metal-only change on a routed block: spare cells reconnected, changed nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set corners $::env(CORNERS)

# ASAP7 has one set of extraction rules, so the slow and fast corners read the same
# parasitics with their own libraries.
proc extract_and_time {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_slack {stage} {
  foreach corner $::corners {
    utl::info FLW 931 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

# Timing as routed
# The constraints count the port budgets from the built tree, so they are read after the
# parasitics.
extract_and_time $::env(METAL_SPEF_BEFORE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_slack before

# Cells and connections as routed
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
set length_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    dict set length_before [$net getName] [wire_length $net]
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edits
foreach edits $::env(METAL_EDITS) {
  utl::info FLW 930 "Edits: $edits"
  source $edits
}

# The base layers must be as they were.
if {[llength [$block getInsts]] != [dict size $cells]} {
  utl::error FLW 932 "The edits changed the cell count from [dict size $cells] to [llength [$block getInsts]]."
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    utl::error FLW 932 "The edits added $name."
  }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 932 "The edits resized, moved or turned $name."
  }
}

# Every net whose pins changed, new nets included, loses its wire and is routed again.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 933 "[llength $changed] nets to route again."

global_route -end_incremental
file delete $::env(METAL_DRC_REPORT)
detailed_route -output_drc $::env(METAL_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![file exists $::env(METAL_DRC_REPORT)] || [file size $::env(METAL_DRC_REPORT)] > 0} {
  utl::error FLW 934 "The router left violations or no report: $::env(METAL_DRC_REPORT)."
}

# Changed nets and their wire, before and after
set handle [open $::env(METAL_NETS) w]
puts $handle "net\tpins\tbefore_um\tafter_um"
set units [$block getDbUnitsPerMicron]
set added 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  set name [$net getName]
  set before [expr {[dict exists $length_before $name] ? [dict get $length_before $name] : 0}]
  set after [wire_length $net]
  if {$after == 0} {
    utl::error FLW 935 "Net $name has no wire after the route."
  }
  set added [expr {$added + $after - $before}]
  puts $handle [format "%s\t%d\t%.2f\t%.2f" $name [$net getITermCount] \
    [expr {double($before) / $units}] [expr {double($after) / $units}]]
}
close $handle
utl::info FLW 936 [format "%d nets routed again, %.2f um of wire added: %s" [llength $changed] \
  [expr {double($added) / $units}] $::env(METAL_NETS)]

# Result
extract_and_time $::env(METAL_SPEF_AFTER)
report_slack after
write_db $::env(METAL_OUTPUT)
