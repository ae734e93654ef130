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

# Setup and hold margins from each input
# The model writer leaves out the paths through an arc between two outputs of a cell, such as a full
# adder's CON to SN, which this session does time. For the releases whose arcs are raised to the
# timer's margins, each input is timed here as the writer times it: from 0 ps at the edge of the
# capturing clock, with zero slews, no other port delays and no uncertainty. Inputs that are timed
# against no clock, such as the reset pins under their bound, keep their arcs as written.
if {![info exists ::env(HANDOFF_MARGINS)] || $::env(HANDOFF_MARGINS) eq ""} {
  exit 0
}

# Inputs timed against a clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach end [find_timing_paths -from $port -path_delay max] {
    if {[get_property $end startpoint_clock] ne ""} {
      lappend timed_inputs $port
      break
    }
  }
}

# Port delays and uncertainty off
unset_clock_uncertainty -setup [all_clocks]
unset_clock_uncertainty -hold [all_clocks]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}

# Worst margin at each clock, check and input transition
set channel [open $::env(HANDOFF_MARGINS) w]
puts $channel "port\tclock\tcheck\ttransition\tmargin"
foreach port $timed_inputs {
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $port
    foreach {check side} {setup max hold min} {
      foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -rise_to $clock -path_delay $side]
        if {![llength $ends]} {
          continue
        }
        set slack [get_property [lindex $ends 0] slack]
        set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
        puts $channel [join [list [get_full_name $port] [get_name $clock] $check $transition [format %.3f $margin]] \t]
      }
    }
    unset_input_delay -clock $clock $port
  }
}
close $channel
puts "wrote the margins of [llength $timed_inputs] inputs to $::env(HANDOFF_MARGINS)"
