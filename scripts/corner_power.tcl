# Power of the sustained workload at one corner

set check_name "final report"
source [file join [file dirname [info script]] timing_session.tcl]
if {$spef eq "none"} {
  fail "the power needs a routed layout and its extracted parasitics"
}

source [file join [file dirname [info script]] apply_activity.tcl]

# Power by group
# The SRAMs are the macros; everything else is a standard cell, fill and taps included at no power.
set groups [dict create srams {0 0.0 0.0 0.0} cells {0 0.0 0.0 0.0}]
foreach cell [get_cells *] {
  set group [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "srams" : "cells"}]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
  lassign [dict get $groups $group] count internal_sum switching_sum leakage_sum
  dict set groups $group [list [incr count] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}] \
    [expr {$leakage_sum + $leakage}]]
}

set table [open [setting POWER_TABLE] w]
puts $table [join [list source $corner $design $parasitics] \t]
puts $table [join [list activity $activity_file [array size activity] $pins $ports] \t]
dict for {group values} $groups {
  lassign $values count internal switching leakage
  puts $table [join [list power $group $count {*}[lmap watts [list $internal $switching $leakage] {
    format %.6f [expr {$watts * 1000.0}]}]] \t]
}
close $table
