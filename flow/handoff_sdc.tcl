# Plain constraints of one mode, with the port delays resolved on the routed block

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Comments on exceptions
# write_sdc drops the comments of the source file, so each exception is given the comment block
# above it in the constraints, as -comment where the command takes one. Case analysis has no such
# option and gets its comment as lines above it in the written file.
proc comment_above {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      break
    }
  }
  if {$level == 0} {
    return ""
  }
  set channel [open [dict get $frame file]]
  set lines [split [read $channel] \n]
  close $channel

  set block {}
  for {set at [expr {[dict get $frame line] - 2}]} {$at >= 0} {incr at -1} {
    set line [string trim [lindex $lines $at]]
    if {[string match #* $line]} {
      set block [linsert $block 0 [string trim [string range $line 1 end]]]
    } elseif {[llength $block] || $line eq ""} {
      break
    }
  }

  # A short first line without a period is the section label, not part of the reason.
  set label [lindex $block 0]
  if {[llength $block] > 1 && [llength $label] <= 5 && ![string match *. $label]} {
    set block [lrange $block 1 end]
  }
  return [join $block " "]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} [format {
    set comment [comment_above]
    if {$comment ne "" && "-comment" ni $args} {
      lappend args -comment $comment
    }
    sdc_%s {*}$args
  } $command]
}

set case_comments {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {
  set comment [comment_above]
  if {$comment ne ""} {
    lappend ::case_comments $comment
  }
  sdc_set_case_analysis {*}$args
}

# Mode constraints, as the sign-off reads them
set ::env(SLIC_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The constraints as the timer holds them are kept next to the reference figures, and the
# read-back must write exactly these lines again.
set written [file rootname $::env(HANDOFF_REFERENCE)].sdc
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Reference registers chosen over every corner
# Where HANDOFF_REFERENCE_PINS names them (flow/handoff_reference.tcl), each clock's port delays
# count from that register instead of the one nearest the mean at SS alone, and the written file
# that the read-back is held to changes with them. The delays themselves stay as the budgets give
# them, since they count from the reference pin's arrival.
if {[info exists ::env(HANDOFF_REFERENCE_PINS)]} {
  set channel [open $::env(HANDOFF_REFERENCE_PINS)]
  set chosen [dict create {*}[read $channel]]
  close $channel
  set pattern {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]}
  set replaced 0
  set lines [lmap line $lines {
    if {[regexp -- $pattern $line match clock pin] && [dict exists $chosen $clock]} {
      set line [string map [list "\{$pin\}" "\{[dict get $chosen $clock]\}"] $line]
      incr replaced
    }
    set line
  }]
  if {!$replaced} {
    puts "Error: no port delay has a reference pin of the clocks in $::env(HANDOFF_REFERENCE_PINS)"
    exit 1
  }
  set channel [open $written w]
  puts $channel [join $lines \n]
  close $channel
  puts "reference pins: $replaced port delays count from [dict values $chosen]"
}

# Each port delay counts once for every edge and side that it sets.
set port_delays 0
foreach line [regexp -all -inline -line {^set_(?:input|output)_delay .*} [join $lines \n]] {
  set edges [expr {[regexp { -(rise|fall) } $line] ? 1 : 2}]
  set sides [expr {[regexp { -(min|max) } $line] ? 1 : 2}]
  incr port_delays [expr {$edges * $sides}]
}

set case_lines [lsearch -all -regexp $lines {^set_case_analysis }]
if {[llength $case_lines] && [llength $case_comments]} {
  set first [lindex $case_lines 0]
  set notes [lmap comment [lsort -unique $case_comments] { string cat "# " $comment }]
  set lines [linsert $lines $first {*}$notes]
}

set channel [open $::env(HANDOFF_MODE_SDC) w]
puts $channel "# slic constraints of mode $::env(HANDOFF_MODE), written by flow/handoff_sdc.tcl from the routed block"
puts $channel [join $lines \n]
close $channel

# Reference figures for the read-back
# The port delays that now count from the chosen reference registers replace the helper's, so that
# the figures are those of the file as written. The helper has asked for arrivals, so the
# parasitics are read again before timing.
if {[info exists ::env(HANDOFF_REFERENCE_PINS)]} {
  set moved [file rootname $::env(HANDOFF_REFERENCE)]_delays.sdc
  set channel [open $moved w]
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
      puts $channel $line
    }
  }
  close $channel
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc $moved
}
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable report { report_checks -path_delay max -digits 3 }
set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} $report]
if {![llength $slacks]} {
  puts "Error: report_checks gave no setup slack"
  exit 1
}
set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]

set channel [open $::env(HANDOFF_REFERENCE) w]
puts $channel "clocks [llength [all_clocks]]"
puts $channel "port_delays $port_delays"
puts $channel "setup_slack $worst"
close $channel
puts "reference: [llength [all_clocks]] clocks, $port_delays port delays, worst setup slack $worst"
