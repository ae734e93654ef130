# pclk tree: a clock gate that reaches its leaves through a buffer of its own
# The tree builder gave the committed-configuration gate (an ICGx2 with 204 flip-flops) one BUFx12
# between the gate and its seven leaf buffers, a level that no other pclk gate has, and those
# flip-flops arrived 10 to 20 ps after the rest of pclk at SS. Here such a buffer is taken out,
# the gate drives the leaf buffers itself from the buffer's place, and then each of pclk's gates
# takes the size and threshold voltage that give its flip-flops the least spread.

set block [ord::get_db_block]
set tree_clock pclk

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# nets of a clock below its port, gates included
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

proc tree_spread {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

set root [[$block findBTerm $tree_clock] getNet]
set gates {}
foreach net [tree_nets $root] {
  set driver [tree_driver $net]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [tree_loads $net]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set below [[$buffer findITerm Y] getNet]
  set only_buffers 1
  foreach iterm [tree_loads $below] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set only_buffers 0
    }
  }
  if {$only_buffers} {
    lappend gates [list [$driver getInst] $buffer]
  }
}

estimate_parasitics -placement
lassign [tree_spread $tree_clock] early late
utl::info FLW 970 [format "%s flip-flops arrive from %.1f to %.1f ps before the tree's gates are changed" $tree_clock $early $late]

foreach pair $gates {
  lassign $pair gate buffer
  set gate_net [[$gate findITerm GCLK] getNet]
  set below [[$buffer findITerm Y] getNet]
  set loads [tree_loads $below]
  set location [$buffer getLocation]
  utl::info FLW 971 "Took [$buffer getName] ([[$buffer getMaster] getName]) out between [$gate getName] and [llength $loads] leaf buffers."
  [$buffer findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gate_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  $gate setLocation {*}$location
}

# Each gate of the clock in turn, twice over, takes the size and threshold voltage that give the
# least spread: without its buffer the committed gate's flip-flops are no longer the late end, and
# the staging gates' become it.
set tree_gates {}
foreach net [tree_nets $root] {
  set driver [tree_driver $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend tree_gates [$driver getInst]
  }
}
estimate_parasitics -placement
lassign [tree_spread $tree_clock] early late
set best_spread [expr {$late - $early}]
foreach round {1 2} {
  foreach gate $tree_gates {
    set best [list $best_spread [$gate getMaster]]
    foreach flavour {L SL} {
      foreach size {x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC} {
        set master [[ord::get_db] findMaster ICG${size}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
          utl::error FLW 975 "ICG${size}_ASAP7_75t_$flavour is not in the libraries."
        }
        $gate swapMaster $master
        estimate_parasitics -placement
        lassign [tree_spread $tree_clock] early late
        if {$late - $early < [lindex $best 0] - 0.05} {
          set best [list [expr {$late - $early}] $master]
        }
      }
    }
    $gate swapMaster [lindex $best 1]
    set best_spread [lindex $best 0]
    utl::info FLW 972 [format "Round %d: %s as %s, %s flip-flops spread over %.1f ps" $round [$gate getName] \
      [[lindex $best 1] getName] $tree_clock $best_spread]
  }
}
detailed_placement
estimate_parasitics -placement
lassign [tree_spread $tree_clock] early late
utl::info FLW 973 [format "%s flip-flops arrive from %.1f to %.1f ps" $tree_clock $early $late]
