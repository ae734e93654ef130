# Hand-off timing model of one corner, read in a session of its own and timed as one cell

foreach library $::env(MODEL_CELL_LIBS) {
  read_liberty $library
}

# Reading
set failed 0
if {[catch { with_output_to_variable messages { read_liberty $::env(MODEL_LIBERTY) } } error]} {
  puts "FAIL $::env(MODEL_CORNER) $::env(MODEL_LIBERTY) does not read: $error"
  exit 1
}
# A warning while reading is a group or attribute that the timer dropped. The one exception is the
# warning of an output without arcs, a constant output of the block, at which the comparison with
# the sign-off then finds no path either.
puts -nonewline $messages
set dropped {}
foreach {line level code} [regexp -all -inline -line {^\[(WARNING|ERROR) ([^\]]*)\].*$} $messages] {
  if {$level eq "ERROR" || $code ni $::env(MODEL_ARCLESS_WARNING)} {
    lappend dropped $line
  }
}
if {[llength $dropped]} {
  puts "FAIL $::env(MODEL_CORNER) $::env(MODEL_LIBERTY) gave [llength $dropped] warnings while reading"
  set failed 1
} else {
  puts "ok $::env(MODEL_CORNER) [file tail $::env(MODEL_LIBERTY)] reads in a session of its own"
}

# Clock pins
set cell [get_lib_cells -quiet */$::env(MODEL_CELL)]
if {[llength $cell] != 1} {
  puts "FAIL $::env(MODEL_CORNER) the model has [llength $cell] cells named $::env(MODEL_CELL)"
  exit 1
}
set library [get_name [get_property $cell library]]
foreach clock $::env(MODEL_CLOCKS) {
  set pin [get_lib_pins -quiet $library/$::env(MODEL_CELL)/$clock]
  if {![llength $pin]} {
    puts "FAIL $::env(MODEL_CORNER) clock $clock is not a pin of the model"
    set failed 1
  } elseif {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
    puts "FAIL $::env(MODEL_CORNER) pin $clock is not a clock input of the model"
    set failed 1
  } else {
    puts "ok $::env(MODEL_CORNER) pin $clock is a clock input of the model"
  }
}

# One-cell netlist
read_verilog $::env(MODEL_WRAPPER)
link_design $::env(MODEL_TOP)
if {[catch { with_output_to_variable messages { read_sdc $::env(MODEL_SDC) } } error]} {
  puts "FAIL $::env(MODEL_CORNER) the port constraints do not read: $error"
  exit 1
}
puts -nonewline $messages
if {[regexp -all -line {^\[(WARNING|ERROR)} $messages]} {
  puts "FAIL $::env(MODEL_CORNER) the port constraints gave warnings"
  set failed 1
}

# Worst slack at each port
report_worst_slack -max
set channel [open $::env(MODEL_SLACKS) w]
puts $channel "port\tdirection\tmax\tmin"
foreach port [get_ports *] {
  puts $channel [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $channel
exit $failed
