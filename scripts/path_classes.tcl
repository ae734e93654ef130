# Worst setup and hold slack by path class at one corner

set check_name "path classes"
source [file join [file dirname [info script]] timing_session.tcl]

# Registers, SRAMs and clock gates
set tone_srams [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set channel_store [get_cells -quiet -filter "ref_name == fakeram7_128x64" *]
set clock_gates [get_cells -quiet -filter "is_clock_gate == 1" *]
if {[llength $tone_srams] != 6 || [llength $channel_store] != 1} {
  fail "found [llength $tone_srams] tone SRAMs and [llength $channel_store] channel stores, not 6 and 1"
}
if {[llength $clock_gates] == 0} {
  fail "no clock gates"
}

array set kind {}
foreach cell $tone_srams {
  set kind([get_full_name $cell]) tone_sram
}
foreach cell $channel_store {
  set kind([get_full_name $cell]) channel_store
}

array set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_property $pin instance]]) $pin
}

foreach clock {clk pclk} {
  set registers($clock) {}
  set data_pins($clock) {}
  set scan_pins($clock) {}
  set enable_pins($clock) {}
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    if {[info exists kind($name)]} {
      continue
    }
    set kind($name) $clock
    lappend registers($clock) $cell
  }
  if {[llength $registers($clock)] == 0} {
    fail "no register on $clock"
  }
}

foreach pin [all_registers -data_pins] {
  set name [get_full_name [get_property $pin instance]]
  if {![info exists kind($name)] || $kind($name) ni {clk pclk}} {
    continue
  }
  if {[get_property $pin name] eq "SI"} {
    lappend scan_pins($kind($name)) $pin
  } else {
    lappend data_pins($kind($name)) $pin
  }
}

# SRAM clock gates
# Where an SRAM's clock is gated (release 1.3), the gate drives the macro's clock pin directly or
# through buffers. Its enable is the macro's ce term, which must settle before the gate's clock edge,
# earlier than the registers' own, so these enables are a class of their own.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

array set sram_gate {}
foreach cell [concat $tone_srams $channel_store] {
  set inst [sta::sta_to_db_inst $cell]
  set driver [clock_driver [$inst findITerm clk]]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [clock_driver [$driver findITerm A]]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set sram_gate([$driver getName]) 1
  }
}
set gated_srams [array size sram_gate]
if {$gated_srams != 0 && $gated_srams != 7} {
  fail "found clock gates on $gated_srams SRAM clocks, not on all seven or none"
}

set sram_enable_pins {}
foreach cell $clock_gates {
  set name [get_full_name $cell]
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "clock gate $name is clocked by [llength $clocks] clocks"
  }
  set gate_clock($name) [lindex $clocks 0]
  if {[info exists sram_gate($name)]} {
    if {$gate_clock($name) ne "clk"} {
      fail "SRAM clock gate $name is clocked by $gate_clock($name), not clk"
    }
    set kind($name) sram_gate
    lappend sram_enable_pins [get_pins $name/ENA]
    continue
  }
  set kind($name) gate
  lappend enable_pins([lindex $clocks 0]) [get_pins $name/ENA]
}
if {[llength $sram_enable_pins] != $gated_srams} {
  fail "[llength $sram_enable_pins] of the $gated_srams SRAM clock gates are clock gates to the timer"
}

proc macro_inputs {cells} {
  get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"
}
set tone_sram_pins [macro_inputs $tone_srams]
set channel_store_pins [macro_inputs $channel_store]

# Interfaces
# Every data port must fall in exactly one interface; the clock ports fall in none.
set interfaces {
  tone_in {input tone_in_*}
  chan_in {input chan_in_*}
  tone_out_ready {input tone_out_ready}
  apb_in {input apb_*}
  scan_in {input {scan_in* scan_en}}
  reset {input {rst_n presetn}}
  tone_out {output tone_out_*}
  tone_in_ready {output tone_in_ready}
  chan_in_ready {output chan_in_ready}
  apb_out {output apb_*}
  scan_out {output scan_out*}
}
array set interface {}
foreach {name rule} $interfaces {
  lassign $rule direction patterns
  set ports($name) [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports($name)] == 0} {
    fail "no $direction port matches $patterns"
  }
  foreach port $ports($name) {
    set port_name [get_full_name $port]
    if {[info exists interface($port_name)]} {
      fail "port $port_name is in both $interface($port_name) and $name"
    }
    set interface($port_name) $name
  }
}
foreach port [get_ports -filter "direction == input || direction == output" *] {
  set port_name [get_full_name $port]
  if {![info exists interface($port_name)] && $port_name ni {clk pclk}} {
    fail "port $port_name is in no interface"
  }
}

set inputs [concat $ports(tone_in) $ports(chan_in) $ports(tone_out_ready) $ports(apb_in) $ports(scan_in)]
set outputs [concat $ports(tone_out) $ports(tone_in_ready) $ports(chan_in_ready) $ports(apb_out) $ports(scan_out)]
set inside [concat $data_pins(clk) $data_pins(pclk) $scan_pins(clk) $scan_pins(pclk) $enable_pins(clk) \
  $enable_pins(pclk) $sram_enable_pins $tone_sram_pins $channel_store_pins]
set all_registers [concat $registers(clk) $registers(pclk)]
set clk_ends [concat $data_pins(clk) $scan_pins(clk) $enable_pins(clk) $sram_enable_pins $tone_sram_pins \
  $channel_store_pins]
set pclk_ends [concat $data_pins(pclk) $scan_pins(pclk) $enable_pins(pclk)]

# Classes
# Each class has pairs of from and to sets, where an empty set means any, and the reason for each
# check that has no path by design. The classes split the timed paths between them, and the
# classify proc below puts a single path in its class by the names at its ends.
set no_hold "no hold check, false path in the constraints"
set classes [list \
  reg_clk "register to register, clk" [list $registers(clk) $data_pins(clk)] {} \
  reg_pclk "register to register, pclk" [list $registers(pclk) $data_pins(pclk)] {} \
  scan_si "register to scan input (SI)" [list $registers(clk) $scan_pins(clk) $registers(pclk) $scan_pins(pclk)] {} \
  in_tone "tone input to registers" [list $ports(tone_in) $inside] {} \
  in_chan "channel input to registers" [list $ports(chan_in) $inside] {} \
  in_tone_out_ready "tone_out_ready to registers" [list $ports(tone_out_ready) $inside] {} \
  in_apb "APB input to registers" [list $ports(apb_in) $inside] {} \
  in_scan "scan input to registers" [list $ports(scan_in) $inside] {} \
  feedthrough "input to output" [list $inputs $outputs] {} \
  out_tone "registers to tone output" [list $all_registers $ports(tone_out)] {} \
  out_tone_in_ready "registers to tone_in_ready" [list $all_registers $ports(tone_in_ready)] {} \
  out_chan_in_ready "registers to chan_in_ready" [list $all_registers $ports(chan_in_ready)] {} \
  out_apb "registers to APB output" [list $all_registers $ports(apb_out)] {} \
  out_scan "registers to scan output" [list $all_registers $ports(scan_out)] {} \
  tone_sram_read "tone SRAM read" [list $tone_srams {}] {} \
  channel_store_read "channel store read" [list $channel_store {}] {} \
  tone_sram_write "tone SRAM write" [list $registers(clk) $tone_sram_pins] {} \
  channel_store_write "channel store write" [list $registers(clk) $channel_store_pins] {} \
  clock_gate "clock-gate enables" [list $registers(clk) $enable_pins(clk) $registers(pclk) $enable_pins(pclk)] {} \
  sram_clock_gate "SRAM clock-gate enables" [list $registers(clk) $sram_enable_pins] {} \
  cross_clk_pclk "crossing bound, clk to pclk" [list $registers(clk) $pclk_ends] [list hold $no_hold] \
  cross_pclk_clk "crossing bound, pclk to clk" [list $registers(pclk) $clk_ends] [list hold $no_hold] \
  cross_reset "crossing bound, reset pins" [list $ports(reset) {}] [list hold $no_hold] \
]

# Without gated SRAM clocks the class has no pins and is left out.
if {$gated_srams == 0} {
  set index [lsearch -exact $classes sram_clock_gate]
  set classes [lreplace $classes $index [expr {$index + 3}]]
}

set input_class {tone_in in_tone chan_in in_chan tone_out_ready in_tone_out_ready apb_in in_apb scan_in in_scan}
set output_class {tone_out out_tone tone_in_ready out_tone_in_ready chan_in_ready out_chan_in_ready apb_out out_apb
  scan_out out_scan}

proc endpoint_kind {pin} {
  global kind gate_clock
  set instance [get_full_name [get_property $pin instance]]
  if {![info exists kind($instance)]} {
    fail "no class takes a path ending at [get_full_name $pin]"
  }
  switch -- $kind($instance) {
    gate - sram_gate {return [list $gate_clock($instance) $kind($instance)]}
    clk - pclk {return [list $kind($instance) [expr {[get_property $pin name] eq "SI" ? "scan" : "data"}]]}
    default {return [list $kind($instance) macro]}
  }
}

proc classify {start end} {
  global kind interface input_class output_class
  if {[get_property $start is_port]} {
    set from $interface([get_full_name $start])
    if {$from eq "reset"} {
      return cross_reset
    }
    if {[get_property $end is_port]} {
      return feedthrough
    }
    return [dict get $input_class $from]
  }

  set instance [get_full_name [get_property $start instance]]
  if {![info exists kind($instance)] || $kind($instance) in {gate sram_gate}} {
    fail "no class takes a path starting at [get_full_name $start]"
  }
  set from $kind($instance)
  if {$from in {tone_sram channel_store}} {
    return ${from}_read
  }
  if {[get_property $end is_port]} {
    return [dict get $output_class $interface([get_full_name $end])]
  }
  lassign [endpoint_kind $end] to pin
  set clock [expr {$pin eq "macro" ? "clk" : $to}]
  if {$clock ne $from} {
    return cross_${from}_$clock
  }
  switch -- $pin {
    macro {return ${to}_write}
    gate {return clock_gate}
    sram_gate {return sram_clock_gate}
    scan {return scan_si}
    data {return reg_$from}
  }
}

proc worst_path {pairs delay} {
  set worst ""
  foreach {from to} $pairs {
    set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $from]} {
      lappend arguments -from $from
    }
    if {[llength $to]} {
      lappend arguments -to $to
    }
    foreach path [find_timing_paths {*}$arguments] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

# Worst path of each class
set output [open [setting PATH_CLASSES_OUTPUT] w]
puts $output "source\t$corner\t$design\t$parasitics"
array set class_worst {}
foreach {key label pairs empty} $classes {
  set row [list class $key $label]
  foreach {check delay} {setup max hold min} {
    set path [worst_path $pairs $delay]
    if {$path eq ""} {
      if {![dict exists $empty $check]} {
        fail "class $key has no $check path"
      }
      lappend row none [dict get $empty $check] "" ""
      continue
    }
    if {[dict exists $empty $check]} {
      fail "class $key has a $check path, but is listed as empty ([dict get $empty $check])"
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set found [classify $start $end]
    if {$found ne $key} {
      fail "class $key found a path that classify puts in $found: [get_full_name $start] to [get_full_name $end]"
    }
    set class_worst($key,$check) [get_property $path slack]
    lappend row [format %.1f [get_property $path slack]] "" [get_full_name $start] [get_full_name $end]
  }
  puts $output [join $row \t]
}

# Every class together must give the design's worst slack.
foreach {check delay} {setup max hold min} {
  set design_worst [get_property [worst_path {{} {}} $delay] slack]
  set class_values [lmap {name value} [array get class_worst *,$check] {set value}]
  set classes_worst [tcl::mathfunc::min {*}$class_values]
  if {abs($design_worst - $classes_worst) > 0.05} {
    fail "worst $check slack is $design_worst ps, but $classes_worst ps over the classes"
  }
}

# Every endpoint's worst path
# The worst path of each timed endpoint must fall in a class, and never below that class's worst.
# The sign-off lists the worst path of the same endpoints. A class is compared on the endpoints whose
# worst path the sign-off puts in it, because where two classes come within a few picoseconds at one
# endpoint, the two timers can pick different ones.
proc pin_object {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    fail "no pin or port $name"
  }
  return $object
}

array set endpoint_path {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] < 1000} {
    fail "only [llength $paths] endpoints have a $check path"
  }
  foreach path $paths {
    set key [classify [get_property $path startpoint] [get_property $path endpoint]]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![info exists class_worst($key,$check)] || $slack < $class_worst($key,$check) - 0.05} {
      fail "endpoint $endpoint has a $check path in class $key with $slack ps, below the class's own worst"
    }
    if {![info exists endpoint_path($check,$endpoint)] || $slack < [lindex $endpoint_path($check,$endpoint) 0]} {
      set endpoint_path($check,$endpoint) [list $slack $key]
    }
  }
  puts $output "endpoints\t$check\t[llength $paths]"
}

set signoff [setting PATH_CLASSES_SIGNOFF none]
if {$signoff ne "none"} {
  if {![file exists $signoff]} {
    fail "no sign-off timing table $signoff"
  }
  array set signoff_path {}
  set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
  set table [open $signoff]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 1] eq {clock clk} && abs([lindex $fields 2] - $period_ns) > 1e-6} {
      fail "$signoff gives clk a period of [lindex $fields 2], not the constraints' $period_ns ns"
    }
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7} {
      fail "unread line in $signoff: $line"
    }
    lassign $fields - - check - slack end start
    set check [lindex $check end]
    set key [classify [pin_object $start] [pin_object $end]]
    set slack [expr {$slack * 1000.0}]
    if {![info exists signoff_path($check,$end)] || $slack < [lindex $signoff_path($check,$end) 0]} {
      set signoff_path($check,$end) [list $slack $key]
    }
  }
  close $table

  # Both timers must time the same endpoints.
  foreach check {setup hold} {
    set here [lsort [lmap name [array names endpoint_path $check,*] {string range $name [string length $check,] end}]]
    set there [lsort [lmap name [array names signoff_path $check,*] {string range $name [string length $check,] end}]]
    if {[llength $there] == 0} {
      fail "no $check rows in $signoff"
    }
    if {$here ne $there} {
      set only_here {}
      foreach name $here {
        if {![info exists signoff_path($check,$name)]} {
          lappend only_here $name
        }
      }
      set only_there {}
      foreach name $there {
        if {![info exists endpoint_path($check,$name)]} {
          lappend only_there $name
        }
      }
      set parts {}
      if {[llength $only_here]} {
        lappend parts "[llength $only_here] here only, the first [lindex $only_here 0]"
      }
      if {[llength $only_there]} {
        lappend parts "[llength $only_there] in $signoff only, the first [lindex $only_there 0]"
      }
      fail "the two timers time different $check endpoints: [join $parts { and }]"
    }
    set endpoints($check) [llength $there]
  }
  puts $output "signoff\t$signoff\t$endpoints(setup)\t$endpoints(hold)"

  # Each class on the sign-off's endpoints, and the endpoints whose worst path the two timers put in
  # different classes
  array set compared {}
  foreach name [lsort [array names signoff_path]] {
    regexp {^(setup|hold),(.*)$} $name -> check endpoint
    lassign $signoff_path($name) there key
    lassign $endpoint_path($name) here own_key
    if {![info exists compared($key,$check)]} {
      set compared($key,$check) [list $here $there 0]
    }
    lassign $compared($key,$check) here_worst there_worst count
    set compared($key,$check) [list [expr {min($here, $here_worst)}] [expr {min($there, $there_worst)}] [incr count]]
    if {$own_key ne $key} {
      puts $output [join [list moved $check $endpoint $own_key [format %.1f $here] $key [format %.1f $there]] \t]
    }
  }
  foreach {key label pairs empty} $classes {
    foreach check {setup hold} {
      if {[info exists compared($key,$check)]} {
        lassign $compared($key,$check) here there count
        puts $output [join [list endpoint $key $check [format %.1f $here] [format %.1f $there] $count] \t]
      } else {
        puts $output [join [list endpoint $key $check none none 0] \t]
      }
    }
  }
}

# Ten worst setup paths
# Skew is the capture register's early clock arrival less the launch register's late arrival, before
# the reconvergence credit. Wire delay is the delay across the nets, counted from the launch clock.
# The clock arrivals are read from report_arrival, because a pin's arrival properties give the
# propagated arrival even where the clocks are ideal, about 3 ns on the unbuffered clock nets of a
# placed block.
proc clock_arrival {pin clock side} {
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  set pattern "^\\([get_name $clock] \\^\\) r (\\S+):(\\S+) "
  if {![regexp -line $pattern $report -> early late] || ![string is double -strict [set $side]]} {
    fail "no rising $side arrival of [get_name $clock] at [get_full_name $pin]: $report"
  }
  return [set $side]
}

proc figures {path} {
  global clock_pin
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set first [lindex $points 0]
  set last [lindex $points end]

  set launch ""
  if {![get_property $start is_port]} {
    set launch [clock_arrival $clock_pin([get_full_name [get_property $start instance]]) \
      [get_property $path startpoint_clock] late]
    set begin $launch
  } else {
    set begin [get_property $first arrival]
  }
  set delay [expr {[get_property $last arrival] - $begin}]

  set wire 0.0
  set cells {}
  set buffers 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set instance [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
    if {$previous ne "" && ($instance ne [lindex $previous 0] || $instance eq "")} {
      set wire [expr {$wire + [get_property $point arrival] - [lindex $previous 1]}]
    }
    set previous [list $instance [get_property $point arrival]]
    if {$instance ne "" && $point ne $first && $point ne $last && $instance ni $cells} {
      lappend cells $instance
      set cell [get_cells $instance]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
      }
    }
  }

  set clock_to_output ""
  set skew ""
  if {$launch ne ""} {
    set clock_to_output [format %.1f [expr {[get_property $first arrival] - $launch}]]
    set capture [get_property $path endpoint_clock_pin]
    if {$capture ne ""} {
      set skew [format %.1f [expr {[clock_arrival $capture [get_property $path endpoint_clock] early] - $launch}]]
    }
  }
  list [classify $start $end] [format %.1f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
    [llength $cells] $buffers [format %.1f $delay] [format %.1f [expr {100.0 * $wire / $delay}]] \
    $clock_to_output $skew
}

set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
foreach path [lrange $paths 0 9] {
  puts $output [join [concat worst [figures $path]] \t]
}
close $output
