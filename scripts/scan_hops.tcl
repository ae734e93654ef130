# Scan hops and hold buffers of a layout at one corner

proc fail {message} {
  puts "FAIL scan hops: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc bare {name} {
  string map {\\ {}} $name
}

# Libraries and layout
foreach library [setting SCAN_HOPS_LIBS] {
  if {![file exists $library]} {
    fail "no library $library"
  }
  read_liberty $library
}
set layout [setting SCAN_HOPS_LAYOUT]
set spef [setting SCAN_HOPS_SPEF]
set sdc [setting SCAN_HOPS_SDC]
foreach file [list $layout $spef $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_db $layout
set block [ord::get_db_block]

set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / $::micron}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Repair puts inverter pairs on some QN nets, so a scan branch may pass through inverters too.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Clock path from the port to a net, as a list of {net gate} with gate the clock gate that drives
# the net, or empty
proc clock_path {net} {
  if {[info exists ::clock_paths($net)]} {
    return $::clock_paths($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set ::clock_paths($net) [list [list $net ""]]]
    }
  }
  set source [driver $net]
  if {$source eq ""} {
    fail "clock net [$net getName] has no driver"
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set upper [[$inst findITerm CLK] getNet]
    set gate [bare [$inst getName]]
  } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
    set upper [[$inst findITerm A] getNet]
    set gate ""
  } else {
    fail "clock net [$net getName] is driven by [$inst getName] ($master)"
  }
  set path [clock_path $upper]
  lappend path [list $net $gate]
  return [set ::clock_paths($net) $path]
}

# Early and late rise arrival where a clock net starts: its driver's output, or the port
proc net_arrival {net} {
  set source [driver $net]
  if {$source eq ""} {
    return {0.0 0.0}
  }
  set pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc clock_end {flop} {
  set pin [get_pins [$flop getName]/CLK]
  set path [clock_path [[$flop findITerm CLK] getNet]]
  set gate none
  foreach level $path {
    if {[lindex $level 1] ne ""} {
      set gate [lindex $level 1]
    }
  }
  return [list $path $gate [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Scan inputs and the scan output reached from a net through buffers and inverters
proc scan_loads {net} {
  set inputs {}
  set outputs {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list $inputs $outputs]
}

# Buffers and inverters from a flop's SI back to the previous flop's QN, nearest the QN first
proc branch_buffers {from to} {
  set buffers {}
  set net [[$to findITerm SI] getNet]
  while 1 {
    set source [driver $net]
    if {$source eq ""} {
      fail "SI of [bare [$to getName]] has no driver"
    }
    set inst [$source getInst]
    if {$inst eq $from} {
      return [lreverse $buffers]
    }
    if {![is_repeater $inst]} {
      fail "the scan branch into [bare [$to getName]] runs through [bare [$inst getName]]"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Chains
set chains {}
for {set chain 0} {1} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  if {[$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is unconnected"
  }
  lassign [scan_loads [$port getNet]] inputs outputs
  if {[llength $inputs] != 1} {
    fail "scan_in\[$chain\] reaches [llength $inputs] scan inputs"
  }
  set order $inputs
  set flop [lindex $inputs 0]
  while 1 {
    if {[info exists on_chain($flop)]} {
      fail "chain $chain meets [bare [$flop getName]] twice"
    }
    set on_chain($flop) $chain
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      fail "chain $chain ends at [bare [$flop getName]], whose QN is unconnected"
    }
    lassign [scan_loads $output] inputs outputs
    if {[llength $inputs] == 0 && $outputs eq [list "scan_out\[$chain\]"]} {
      break
    }
    if {[llength $inputs] != 1 || [llength $outputs]} {
      fail "chain $chain: QN of [bare [$flop getName]] reaches [llength $inputs] scan inputs and outputs {$outputs}"
    }
    set flop [lindex $inputs 0]
    lappend order $flop
  }
  lappend chains $order
}
if {[llength $chains] == 0} {
  fail "no scan_in port in $layout"
}

set off_chain 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![info exists on_chain($inst)]} {
    incr off_chain
  }
}

# North strip: the rows above the SRAM row's top, across the die
set die [$block getDieArea]
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    if {$row eq ""} {
      set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $row x0 y0 x1 y1
      set row [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$row eq ""} {
  fail "no fakeram_256x128 macro in $layout"
}

# A warning while reading the parasitics means a SPEF of another layout.
proc read_parasitics {spef} {
  with_output_to_variable messages { read_spef $spef }
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]*\].*$} $messages]
  if {[llength $warnings]} {
    fail "$spef does not fit the layout: [lindex $warnings 0]"
  }
}
read_parasitics $spef

# Constraints of the sign-off's mode, read as the sign-off reads them: the port budgets count from
# the built tree, and the helper's arrivals leave reduced nets behind, so the parasitics are read again.
set mode [setting SCAN_HOPS_MODE]
set ::env(SLIC_MODE) $mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

# Hop table
set table [open [setting SCAN_HOPS_TABLE] w]
puts $table "# layout [file normalize $layout]"
puts $table "# parasitics [file normalize $spef]"
puts $table "# mode $mode"
puts $table "# die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $table "# sram_row [join [lmap value $row {microns $value}]]"
puts $table "# north_strip [microns [$die xMin]] [microns [lindex $row 3]] [microns [$die xMax]] [microns [$die yMax]]"
puts $table "# scan_flops_off_chain $off_chain"
puts $table [join {chain position clock from to from_leaf from_gate from_depth to_leaf to_gate to_depth
  shared_levels unshared_levels from_arrival_ps to_arrival_ps derate_ps hold_buffers hold_masters other_repeaters
  hold_slack_ps from_x from_y to_x to_y hpwl_um from_cell_x from_cell_y to_cell_x to_cell_y} \t]
set hops 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  for {set position 0} {$position < [llength $order] - 1} {incr position} {
    set from [lindex $order $position]
    set to [lindex $order $position+1]
    lassign [clock_end $from] from_path from_gate from_early from_late
    lassign [clock_end $to] to_path to_gate to_early to_late
    set shared 0
    foreach a $from_path b $to_path {
      if {[lindex $a 0] ne [lindex $b 0]} {
        break
      }
      incr shared
    }
    if {$shared == 0} {
      fail "chain $chain: [bare [$from getName]] and [bare [$to getName]] hang on different clock ports"
    }
    set unshared [expr {max([llength $from_path], [llength $to_path]) - $shared}]

    # A hold check takes the launch clock early and the capture clock late, and gives back the
    # spread where the two paths part. The rest of the derate falls on the unshared levels.
    lassign [net_arrival [lindex $from_path $shared-1 0]] branch_early branch_late
    set derate [expr {($from_late - $from_early) / 2.0 + ($to_late - $to_early) / 2.0 - ($branch_late - $branch_early)}]
    set from_arrival [expr {($from_early + $from_late) / 2.0}]
    set to_arrival [expr {($to_early + $to_late) / 2.0}]

    set holds {}
    set others 0
    foreach buffer [branch_buffers $from $to] {
      if {[is_hold $buffer]} {
        lappend holds [[$buffer getMaster] getName]
      } else {
        incr others
      }
    }
    set slack [get_property [get_pins [$to getName]/SI] slack_min]

    lassign [pin_xy [$from findITerm QN]] from_x from_y
    lassign [pin_xy [$to findITerm SI]] to_x to_y
    set hpwl [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    lassign [$from getLocation] from_cell_x from_cell_y
    lassign [$to getLocation] to_cell_x to_cell_y
    puts $table [join [list $chain $position [[lindex $from_path 0 0] getName] [bare [$from getName]] [bare [$to getName]] \
      [bare [[lindex $from_path end 0] getName]] $from_gate [llength $from_path] \
      [bare [[lindex $to_path end 0] getName]] $to_gate [llength $to_path] $shared $unshared \
      [format %.2f $from_arrival] [format %.2f $to_arrival] [format %.2f $derate] [llength $holds] \
      [expr {[llength $holds] ? [join $holds ,] : "-"}] $others [format %.2f $slack] \
      [microns $from_x] [microns $from_y] [microns $to_x] [microns $to_y] [microns $hpwl] \
      [microns $from_cell_x] [microns $from_cell_y] [microns $to_cell_x] [microns $to_cell_y]] \t]
    incr hops
  }
}
close $table

# Hold buffers: where each stands in its run of hold buffers, what it drives and over how much wire
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set holds [open [setting SCAN_HOPS_HOLDS] w]
puts $holds [join {name master x y place source source_master loads hold_loads load_pins wire_um hpwl_um delay_ps slack_ps} \t]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  # back to the run's source
  set place 1
  set head $inst
  set source [driver [[$head findITerm A] getNet]]
  while {$source ne "" && [is_hold [$source getInst]]} {
    incr place
    set head [$source getInst]
    set source [driver [[$head findITerm A] getNet]]
  }
  if {$source eq ""} {
    set source_name [join [lmap bterm [[[$head findITerm A] getNet] getBTerms] {$bterm getName}] ,]
    set source_master port
  } else {
    set source_name "[bare [[$source getInst] getName]]/[[$source getMTerm] getName]"
    set source_master [[[$source getInst] getMaster] getName]
  }

  set output [[$inst findITerm Y] getNet]
  set loads [net_loads $output]
  set hold_loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      incr hold_loads
    }
  }
  set wire [$output getWire]
  set length [expr {$wire eq "NULL" ? "-" : [microns [$wire getLength]]}]

  # Early delay through the buffer, mean of rise and fall. A buffer on a net that the mode holds
  # constant (scan_en) has no arrival and is written as untimed.
  set input [get_pins [$inst getName]/A]
  set output_pin [get_pins [$inst getName]/Y]
  set times [list [get_property $output_pin arrival_min_rise] [get_property $input arrival_min_rise] \
    [get_property $output_pin arrival_min_fall] [get_property $input arrival_min_fall] [get_property $output_pin slack_min]]
  if {[lsearch -not -regexp $times {^-?[0-9.]+([eE][-+]?[0-9]+)?$}] >= 0} {
    set delay -
    set slack -
  } else {
    lassign $times rise_out rise_in fall_out fall_in slack
    set delay [format %.2f [expr {($rise_out - $rise_in + $fall_out - $fall_in) / 2.0}]]
    set slack [format %.2f $slack]
  }

  set box [$inst getBBox]
  puts $holds [join [list [$inst getName] [[$inst getMaster] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    $place $source_name $source_master [llength $loads] $hold_loads [join [lrange $loads 0 3] ,] \
    $length [microns [net_hpwl $output]] $delay $slack] \t]
}
close $holds

puts "scan hops: [llength $chains] chains, $hops hops, $off_chain scan flops on no chain, mode $mode, $spef"
