# Engineering change on a routed block: the edit scripts, then only the new cells are
# legalized and only the nets that touch them are routed again

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set corners $::env(CORNERS)

# ASAP7 has one set of extraction rules, so the slow and fast corners read
# the same parasitics with their own libraries.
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
    utl::info FLW 881 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# The constraints are the layout's own (functional clocks, scan enable
# free, so that shift paths are timed too), read after the parasitics since
# the port budgets count from the built tree.
extract_and_time $::env(ECO_SPEF_BEFORE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_slack before

# Cells as routed, to tell new, resized and moved cells from the rest
set routed_masters [dict create]
set routed_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
    dict set routed_places [$inst getName] [$inst getLocation]
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edits, in order
foreach edits $::env(ECO_EDITS) {
  utl::info FLW 880 "Edits: $edits"
  source $edits
}

# Hold repair, where a margin is given, for the paths that the edits made
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_size_down
}

# Legalization moves only the new and resized cells: the others are locked
# around it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name] || [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
dict for {name place} $routed_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 884 "The edits removed $name."
  }
  if {[$inst getLocation] ne $place} {
    incr moved
  }
}

# Wires of every net on a new or resized cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 882 "[llength $changed] new or resized cells, $moved cells moved, [dict size $nets] nets to route again."
global_route -end_incremental
file delete $::env(ECO_DRC_REPORT)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![file exists $::env(ECO_DRC_REPORT)] || [file size $::env(ECO_DRC_REPORT)] > 0} {
  utl::error FLW 883 "The router left violations or no report: $::env(ECO_DRC_REPORT)."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Result
extract_and_time $::env(ECO_SPEF_AFTER)
report_slack after
write_db $::env(ECO_OUTPUT)
