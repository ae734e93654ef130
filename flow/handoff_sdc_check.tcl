# Read-back of a hand-off SDC on the routed block, against the figures of its mode's own constraints

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The file must stand alone, with no Tcl of the block's own.
set channel [open $::env(HANDOFF_MODE_SDC)]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|if|set|proc)\s.*} $text line]} {
  puts "Error: $::env(HANDOFF_MODE_SDC) is not plain SDC: $line"
  exit 1
}

# A warning while reading is a line that matched nothing or lost its meaning.
if {[catch { with_output_to_variable messages { read_sdc $::env(HANDOFF_MODE_SDC) } } message]} {
  puts "Error: $::env(HANDOFF_MODE_SDC) does not read back: $message"
  exit 1
}
puts -nonewline $messages
set warnings [regexp -all -line {^\[WARNING} $messages]
read_spef $::env(HANDOFF_SPEF)

# Figures as read back
write_sdc -no_timestamp $::env(HANDOFF_READBACK)
set channel [open $::env(HANDOFF_READBACK)]
set written [read $channel]
close $channel

# Each port delay counts once for every edge and side that it sets.
set port_delays 0
foreach line [regexp -all -inline -line {^set_(?:input|output)_delay .*} $written] {
  set edges [expr {[regexp { -(rise|fall) } $line] ? 1 : 2}]
  set sides [expr {[regexp { -(min|max) } $line] ? 1 : 2}]
  incr port_delays [expr {$edges * $sides}]
}

with_output_to_variable report { report_checks -path_delay max -digits 3 }
set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} $report]
if {![llength $slacks]} {
  puts "Error: report_checks gave no setup slack"
  exit 1
}
set found [dict create \
  clocks [llength [all_clocks]] \
  port_delays $port_delays \
  setup_slack [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]]

# Comparison
set channel [open $::env(HANDOFF_REFERENCE)]
set reference [read $channel]
close $channel

set failed 0
# The tolerance on slack is in the libraries' time unit, ps.
foreach {name tolerance} {clocks 0 port_delays 0 setup_slack 1.0} {
  if {![dict exists $reference $name]} {
    puts "Error: the reference has no $name"
    exit 1
  }
  set expected [dict get $reference $name]
  set actual [dict get $found $name]
  if {abs($actual - $expected) > $tolerance} {
    puts "FAIL $name: $actual read back, $expected from the constraints"
    set failed 1
  } else {
    puts "ok $name: $actual read back, $expected from the constraints"
  }
}
if {$warnings} {
  puts "FAIL read_sdc gave $warnings warnings"
  set failed 1
}

# Constraints line by line
# A damaged line that leaves the figures alone (a lost driving cell, a hold margin, a bound off
# the worst path) shows only here. Comment lines are left out on both sides.
set channel [open [file rootname $::env(HANDOFF_REFERENCE)].sdc]
set expected_lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
close $channel
set found_lines [lsearch -all -inline -not -regexp [split $written \n] {^\s*(#|$)}]
if {![llength $expected_lines]} {
  puts "Error: the reference constraints are empty"
  exit 1
}
set index 0
while {$index < [llength $expected_lines] && [lindex $expected_lines $index] eq [lindex $found_lines $index]} {
  incr index
}
if {$index < [llength $expected_lines] || [llength $found_lines] != [llength $expected_lines]} {
  puts "FAIL constraints: [llength $found_lines] lines read back, [llength $expected_lines] written, first differing at\
    line [expr {$index + 1}]: '[lindex $found_lines $index]' read back, '[lindex $expected_lines $index]' written"
  set failed 1
} else {
  puts "ok constraints: [llength $found_lines] lines read back as written"
}
if {$failed} {
  exit 1
}
