# Power of every instance on the sustained workload, in the sign-off's instance table form

set check_name "instance power"
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] apply_activity.tcl]

# Activity at the SRAM clock pins
# A gated SRAM clock is part of the clock network, where the timer may keep the clock's own
# density whatever was set, so each macro clock pin's activity is read back here.
set sram_clocks {}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[get_property $pin lib_pin_name] ne "clk" || ![info exists activity($name)]} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    lappend sram_clocks [list $name [lindex $activity($name) 0] $density $origin]
  }
}
if {[llength $sram_clocks] == 0} {
  fail "no SRAM clock pin with workload activity"
}

# Instance table
set table [open [setting POWER_INSTANCES] w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set count 0
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
  puts $table [join [list $name [get_property $cell ref_name] $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]] \t]
  incr count
}
close $table

set summary [open [setting POWER_SUMMARY] w]
puts $summary [join [list design $design] \t]
puts $summary [join [list corner $corner] \t]
puts $summary [join [list parasitics $parasitics] \t]
puts $summary [join [list activity $activity_file [array size activity] $pins $ports] \t]
puts $summary [join [list instances $count] \t]
foreach clock $sram_clocks {
  lassign $clock name set_density timer_density origin
  puts $summary [join [list sram_clock $name [format %g $set_density] [format %g $timer_density] $origin] \t]
}
close $summary
