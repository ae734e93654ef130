# Reference register of each clock for the hand-off constraints, chosen over every corner
# The sign-off's helper takes the register nearest the mean clock arrival at every corner that the
# session holds. The constraints are written in a session of SS alone, so here all three corners
# are loaded and the mode's constraints are sourced only to learn the helper's choice.

define_corners {*}$::env(HANDOFF_REFERENCE_CORNERS)
foreach corner $::env(HANDOFF_REFERENCE_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_REFERENCE_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::env(SLIC_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# One line a clock: its name and the chosen pin
set channel [open $::env(HANDOFF_REFERENCE_PINS) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "Error: the helper gave no reference pin for $clock"
    exit 1
  }
  puts $channel "$clock [get_full_name [lindex $words [expr {$at + 1}]]]"
}
close $channel
