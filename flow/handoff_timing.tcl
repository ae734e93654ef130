# Timing model of the routed block at one corner

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

read_spef $::env(HANDOFF_SPEF)

# The constraints are the functional mode's, read against the built tree.
# They lack set_driving_cell, whose slow-corner buffer would otherwise be
# counted into every arc of the model.
set ::env(SLIC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The release's timer settings, such as the sign-off's treatment of a gate's inputs, or none
eval $::env(HANDOFF_TIMER_SETTINGS)

write_timing_model -cell_name slic -library_name slic_$::env(HANDOFF_CORNER) $::env(HANDOFF_LIBERTY)
