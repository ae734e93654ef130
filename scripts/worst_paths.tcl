# Worst setup paths of a layout at one corner, in mode func

source [file join [file dirname [info script]] timing_session.tcl]
set ::check_name worst-paths

set count [setting WORST_PATH_COUNT 10]
set output [setting WORST_PATHS_OUTPUT]
puts "worst $count setup paths at $corner, $parasitics"
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $output
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end >> $output
