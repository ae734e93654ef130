# Spare cells and clock tree preparation
# The spares join after the placement gate, whose check of unclocked registers their tied flops
# would fail, and are legalized into the nearest free sites before the tree is built.

set grade_flow_dir [file dirname [file normalize [info script]]]
source [file join $grade_flow_dir spares.tcl]
detailed_placement
check_placement -verbose

source [file join $grade_flow_dir .. .. flow cts_prepare.tcl]
