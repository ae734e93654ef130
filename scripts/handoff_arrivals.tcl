# Clock arrival at the reference pins of the hand-off constraints, on the routed block at one corner

foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_db $::env(ARRIVAL_LAYOUT)
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)

# Reference pins by clock
set channel [open $::env(ARRIVAL_SDC)]
set text [read $channel]
close $channel
set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]}
set references [dict create]
foreach {line clock pin} [regexp -all -inline -line $pattern $text] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  puts "Error: $::env(ARRIVAL_SDC) has no port delay with -reference_pin"
  exit 1
}

# Arrivals
# The launch clock path of a path from the reference register gives both arrivals: at the clock
# port, where the port's driver has already acted, and at the reference pin. Late paths give the
# max arrivals and early paths the min. Only the clock's own path group is searched, because the
# register's worst path may be a crossing under set_max_delay -ignore_clock_latency, whose launch
# clock path carries no latency (on route-5 that gave 0 ps at the pclk reference pin).
proc launch_arrival {report name} {
  set quoted [regsub -all {[][$.()^*+?{}|\\]} $name {\\&}]
  set pattern [format {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+%s(\s|$)} $quoted]
  if {![regexp -line $pattern $report line arrival]} {
    puts "Error: the launch clock path does not pass $name"
    exit 1
  }
  return $arrival
}

set channel [open $::env(ARRIVAL_TABLE) w]
puts $channel "clock\tport\treference_pin\tpin_max\tpin_min\tport_max\tport_min"
dict for {clock pins} $references {
  set source [get_property [get_clocks $clock] sources]
  if {[llength $source] != 1} {
    puts "Error: clock $clock has [llength $source] source pins"
    exit 1
  }
  set port [get_full_name $source]
  foreach pin [dict keys $pins] {
    set register [get_cells -of_objects [get_pins $pin]]
    foreach side {max min} {
      with_output_to_variable report {
        report_checks -from $register -path_delay $side -path_group $clock -format full_clock_expanded -digits 3
      }
      set at_pin($side) [launch_arrival $report $pin]
      set at_port($side) [launch_arrival $report "$port (in)"]
      if {$at_pin($side) <= $at_port($side)} {
        puts "Error: the $side arrival at $pin, $at_pin($side) ps, is not later than at $port, $at_port($side) ps"
        exit 1
      }
    }
    set row [list $clock $port $pin $at_pin(max) $at_pin(min) $at_port(max) $at_port(min)]
    puts $channel [join $row \t]
    puts "reference [join $row { }]"
  }
}
close $channel

