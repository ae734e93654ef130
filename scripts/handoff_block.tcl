# Routed block at one corner under the hand-off constraints, with the port delays counted from its clock pins

foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(BLOCK_LAYOUT)
read_sdc $::env(BLOCK_SDC)
read_spef $::env(BLOCK_SPEF)

# The timer settings that the release's models were written with
eval $::env(BLOCK_TIMER_SETTINGS)

# Worst slack at each port
report_worst_slack -max
set channel [open $::env(BLOCK_SLACKS) w]
puts $channel "port\tdirection\tmax\tmin"
foreach port [get_ports *] {
  puts $channel [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $channel
