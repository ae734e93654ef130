# Routed block at one corner under the hand-off constraints, with the port delays counted from its clock pins

foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(BLOCK_LAYOUT)
read_sdc $::env(BLOCK_SDC)
read_spef $::env(BLOCK_SPEF)

# The timer settings that the release's models were written with
eval $::env(BLOCK_TIMER_SETTINGS)

# Worst slack at each port, and for an input the end point of its worst path at each check
report_worst_slack -max
set channel [open $::env(BLOCK_SLACKS) w]
puts $channel "port\tdirection\tmax\tmin\tmax_endpoint\tmin_endpoint"
foreach port [get_ports *] {
  set row [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
  foreach side {max min} {
    set endpoint -
    if {[get_property $port direction] eq "input"} {
      set worst {}
      foreach end [find_timing_paths -from $port -path_delay $side] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst ne ""} {
        set endpoint [get_full_name [get_property $worst endpoint]]
      }
    }
    lappend row $endpoint
  }
  puts $channel [join $row \t]
}
close $channel
