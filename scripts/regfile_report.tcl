# Register-file slack and area report

set check_name "regfile report"
source [file join [file dirname [info script]] timing_session.tcl]

# Read ports
# Ports 0 and 1 take their address from the lanes' entry copies at edge 1 and are captured at
# edge 2, ports 2 and 3 take it from each lane's edge-7 entry and are captured at edge 8.
set ports {
  0 u_lane_0 u_tone_buffer.lane0_entry_1 {channel_2 scale_2}
  1 u_lane_1 u_tone_buffer.lane1_entry_1 {channel_2 scale_2}
  2 u_lane_0 u_lane_0.entry_7 {channel_8 apply_8}
  3 u_lane_1 u_lane_1.entry_7 {channel_8 apply_8}
}
set staging [get_cells -quiet {u_work_regfile.*staged* u_work_regfile.*pending*}]
if {[llength $staging] == 0} {
  fail "no staging registers under u_work_regfile"
}

proc registers {patterns} {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    fail "no register matches $patterns"
  }
  return $cells
}

proc worst_slack {from to delay} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set capture_names {}
set slack {}
foreach {port lane address captures} $ports {
  set capture_patterns [lmap name $captures {string cat $lane . $name *}]
  set address_cells [registers [list $address*]]
  set capture_cells [registers $capture_patterns]
  lappend capture_names {*}[lmap cell $capture_cells {[sta::sta_to_db_inst $cell] getName}]
  set row [list $port [string index $lane end]]
  foreach delay {max min} {
    set read [worst_slack $address_cells $capture_cells $delay]
    set bypass [worst_slack $staging $capture_cells $delay]
    if {$read eq "" || $bypass eq ""} {
      fail "no timed read or bypass path into port $port at corner $corner ([dict get {max setup min hold} $delay])"
    }
    lappend row $read $bypass
  }
  lappend slack $row
}

# Area by unit
# A flip-flop, clock gate or macro belongs to the unit in its name. A combinational cell belongs
# to the unit whose register data inputs it feeds, and the cone in front of a lane's capture
# registers is the register file's read ports. Clock, scan-enable and scan-chain buffers and the
# logic in front of output ports feed no data input and stay unassigned.
set physical_only {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set non_data_pins {CLK SE SI clk}
array set capture {}
foreach name $capture_names {
  set capture($name) 1
}

array set seeds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set group [lindex [split $name .] 0]
  if {[info exists capture($name)]} {
    set group read_ports
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $non_data_pins && [$iterm getNet] ne "NULL"} {
      lappend seeds($group) [$iterm getNet]
    }
  }
}

array set reached {}
foreach group [array names seeds] {
  array unset seen
  set queue $seeds($group)
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      lappend reached($inst) $group
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach unit {register_file read_ports lane_0 lane_1 shared unassigned} {
  set cells($unit) 0
  set area($unit) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_only} {
    continue
  }
  if {[$master isSequential]} {
    set groups [list [lindex [split [$inst getName] .] 0]]
  } elseif {[info exists reached($inst)]} {
    set groups [lsort -unique $reached($inst)]
  } else {
    set groups {}
  }
  switch -- $groups {
    u_work_regfile {set unit register_file}
    read_ports {set unit read_ports}
    {read_ports u_work_regfile} {set unit register_file}
    u_lane_0 {set unit lane_0}
    u_lane_1 {set unit lane_1}
    {} {set unit unassigned}
    default {
      set unit other
      foreach group $groups {
        if {$group in {u_work_regfile read_ports u_lane_0 u_lane_1}} {
          set unit shared
        }
      }
    }
  }
  if {$unit eq "other"} {
    continue
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach unit {register_file read_ports lane_0 lane_1} {
  if {$cells($unit) == 0} {
    fail "no cells found for $unit"
  }
}

# Table for the report
set table [open [setting REGFILE_TABLE] w]
puts $table [join [list source $corner $design $parasitics] \t]
foreach row $slack {
  puts $table [join [list slack $corner {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 end] {format %.1f $value}]] \t]
}
foreach unit {register_file read_ports lane_0 lane_1 shared unassigned} {
  puts $table [join [list area $unit $cells($unit) [format %.1f $area($unit)]] \t]
}
close $table
