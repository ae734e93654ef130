# Workload activity in the sign-off's form, applied to the open design

# The sign-off's activity file holds one line per pin or port, set "::so::activity(NAME)" {DENSITY
# DUTY}, with the density in transitions per second, and ends with the loop that applies them. NAME
# is the pin's full name without escapes and with "." for "/".
set activity_file [setting POWER_ACTIVITY]
if {![file exists $activity_file]} {
  fail "no activity file $activity_file"
}
array set activity {}
set handle [open $activity_file]
set number 0
set applying {}
while {[gets $handle line] >= 0} {
  incr number
  if {[llength $applying] == 0 && [string match {set *} $line]} {
    if {[catch {lassign $line command variable value}] || [llength $line] != 3 || [llength $value] != 2
        || ![regexp {^::so::activity\((.+)\)$} $variable -> name]
        || ![string is double -strict [lindex $value 0]] || ![string is double -strict [lindex $value 1]]} {
      fail "$activity_file:$number: unread line: $line"
    }
    lassign $value density duty
    if {$density < 0 || $duty < 0 || $duty > 1} {
      fail "$activity_file:$number: density $density or duty $duty out of range"
    }
    set activity($name) $value
  } else {
    lappend applying $line
  }
}
close $handle
set applying [join $applying \n]
foreach part {sta::set_power_pin_activity sta::set_power_input_port_activity {string map {\\ {} / .}}} {
  if {[string first $part $applying] < 0} {
    fail "$activity_file applies its values without $part, which this script takes it to use"
  }
}
if {[array size activity] == 0} {
  fail "$activity_file sets no activity"
}

# The densities are given per nanosecond from here on.
set_cmd_units -time ns
set pins 0
set ports 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr pins
  } elseif {[llength [get_nets -quiet -of_objects $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr ports
  }
}
if {[llength $missing]} {
  fail "connected pins without activity in $activity_file: [llength $missing], the first [lindex $missing 0]"
}
if {$pins + $ports != [array size activity]} {
  fail "$activity_file names [array size activity] pins and ports, of which [expr {$pins + $ports}] are in the layout"
}
