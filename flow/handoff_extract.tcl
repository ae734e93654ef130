# Parasitics of the routed block, as the hand-off gives them

# The extractor reads the layout from its DEF, since the router's database
# has a newer schema.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# ASAP7 has one set of extraction rules, so this one file serves every
# corner.
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
