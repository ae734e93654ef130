# Timer session on one corner of a layout, in mode func

proc fail {message} {
  puts stderr "ERROR $::check_name: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Libraries
# One corner a session, because a session with several corners gives every corner the slow
# corner's clock latencies. The SRAM models have a single typical view, which serves every corner.
set corner [setting TIMING_CORNER]
foreach library [setting TIMING_LIBS] {
  if {![file exists $library]} {
    fail "no library $library"
  }
  read_liberty $library
}

# Layout
set design [setting TIMING_DESIGN]
if {![file exists $design]} {
  fail "no layout $design"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [setting TIMING_LEFS] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]

# Parasitics and constraints
# On a routed layout the constraints measure the port budgets from the built clock tree, so the
# extracted parasitics are read first.
set ::env(SLIC_MODE) func
set spef [setting TIMING_SPEF none]
if {$spef eq "none"} {
  read_sdc [setting TIMING_SDC]
  source [setting TIMING_RC]
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
} else {
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [setting TIMING_SDC]
  set_propagated_clock [all_clocks]
  set parasitics "extracted parasitics from $spef, propagated clocks"
}
