# After the tree, for release 3.1
# Release 3.0's script (compact/flow/cts_repair.tcl) with three changes: the pclk gate's extra level
# goes (pclk_tree.tcl), the scan chains are ordered on the tree before hold repair
# (scan_order.tcl), and the SRAM clock driver's size is chosen with its source net, against a
# target that allows for the placement estimate's bias on the SRAM trunk.

set rc_flow_dir [file dirname [file normalize [info script]]]
source [file join $rc_flow_dir pclk_tree.tcl]
source [file join $rc_flow_dir scan_order.tcl]

set block [ord::get_db_block]

# Nets of the tree that a root net drives through buffers alone, without a
# clock gate or an inverter on the way
proc ungated_tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

# Each ungated net that arrives early enough is tried as the source of an
# SRAM clock driver, which stands beside the net's own buffer so that the
# long wire to the SRAMs hangs on the driver. A trial costs the SRAMs' mean
# arrival off its target, plus twice the largest delay that the hookup adds
# at any register below the net, since that delay is skew against the rest
# of the tree.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc choose_sram_source {root driver sram_pins register_pins target} {
  set input [$driver findITerm A]
  set baseline [lmap pin $register_pins {get_property $pin arrival_max_rise}]
  set best ""
  foreach net [ungated_tree_nets $root] {
    set tree_buffer [net_driver $net]
    if {$tree_buffer eq "" || [clock_arrival $net] > $target - 30.0} {
      continue
    }
    $driver setLocation {*}[$tree_buffer getLocation]
    $input connect $net
    foreach master $::sram_driver_masters {
      $driver swapMaster $master
      estimate_parasitics -placement
      set arrivals [lmap pin $sram_pins {get_property $pin arrival_max_rise}]
      set error [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target)}]
      set shift 0.0
      foreach pin $register_pins before $baseline {
        set shift [expr {max($shift, [get_property $pin arrival_max_rise] - $before)}]
      }
      set cost [expr {$error + 2.0 * $shift}]
      utl::info FLW 875 [format "%s (%s) from %s: SRAMs %.1f ps off target, registers up to %.1f ps later" \
        [$driver getName] [$master getName] [$net getName] $error $shift]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $tree_buffer $master]
      }
    }
    $input disconnect
  }
  if {$best eq ""} {
    utl::error FLW 876 "No clock net arrives early enough for [$driver getName]."
  }
  lassign $best cost net tree_buffer master
  $driver swapMaster $master
  $driver setLocation {*}[$tree_buffer getLocation]
  $input connect $net
  detailed_placement
  estimate_parasitics -placement
  return $net
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Gated SRAM clocks
# Each SRAM clock pin (25 fF) keeps a BUFx8 of its own beside it, and the macro's clock gate
# stands beside that buffer and drives it: a gate that drove the pin and its wire itself would give
# about 270 ps of transition at the slow corner, over the macro's 227 ps. The seven gates share one
# driver on the tree, as the seven buffers do in release 1.2, so that the gates' wires do not
# delay the registers below a trunk net. The driver's source net is chosen against the SRAM
# latency target (the registers' mean less 30 ps) with the gate's and the buffer's delay in the
# SRAMs' arrival, since the SRAM inputs' hold rests on that target.
set early_allowance 30.0
# On release 3.0's routed block the SRAM pins' mean arrived 10.3 ps earlier against the registers'
# mean than the tree stage's estimate gave (47.3 ps ahead at SS against 37.0), so the estimate aims
# that much later.
set estimate_bias 10.3
set ::sram_driver_masters [lmap name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {[ord::get_db] findMaster $name}]
if {"NULL" in $::sram_driver_masters} {
  utl::error FLW 974 "A size of the SRAM clock driver is not in the libraries."
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_groups [dict create]
dict for {name gate_root} $::sram_gates {
  lassign $gate_root gate_name root_name
  dict lappend sram_groups $root_name $name
}
set group_index 0
set index 0
dict for {root_name names} $sram_groups {
  set root [$block findNet $root_name]
  set clock [get_clocks [[lindex [$root getBTerms] 0] getName]]
  set register_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend register_pins $pin
    }
  }
  estimate_parasitics -placement
  set target [expr {[mean_arrival $register_pins] - $early_allowance + $estimate_bias}]

  set trunk [odb::dbNet_create $block sram_clock_trunk_$group_index]
  $trunk setSigType CLOCK
  foreach name $names {
    set gate [$block findInst [lindex [dict get $::sram_gates $name] 0]]
    set pin [[$block findInst $name] findITerm clk]
    set gated_net [$pin getNet]
    lassign [pin_location $pin] pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $gated_net
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $gated_net setSigType CLOCK
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $trunk
    incr index
  }
  set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$group_index]
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $trunk
  global_connect
  # The gates and buffers are legalized beside their pins before the source is chosen.
  detailed_placement
  estimate_parasitics -placement

  set sram_pins [lmap name $names {get_pins $name/clk}]
  set source [choose_sram_source $root $driver $sram_pins $register_pins $target]
  foreach name $names pin $sram_pins {
    set gate_name [lindex [dict get $::sram_gates $name] 0]
    utl::info FLW 945 [format "%s clock from %s through %s and gate %s arrives at %.1f ps for a target of %.1f ps" \
      $name [$source getName] [$driver getName] $gate_name [get_property $pin arrival_max_rise] $target]
  }
  incr group_index
}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew

source [file join $rc_flow_dir .. .. flow stage_figures.tcl]
write_stage_figures 4_cts
