# Scan chains ordered on the clock tree
# Runs after the tree and before hold repair. The chains stitched by location after global
# placement are read from the scan ports, and each chain's scan inputs are connected again so that
# it takes its flip-flops leaf by leaf: a clock gate's leaves stay together, the chain goes from
# leaf to the nearest leaf along its band, and clock arrival only breaks a tie. No cell moves.
# Chains 0 to 6 share the clk flip-flops in bands of equal length from the south, as the stitch
# gives them, and chain 7 keeps the pclk flip-flops.

set block [ord::get_db_block]

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc order_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A pin's net back through buffers, inverters and clock gates to its port or flop output
proc order_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [order_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

# Clock path of a flop: the nets from its leaf up to the port, and the nearest clock gate
proc order_clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set nets {}
  set gate ""
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $nets $gate]
    }
    set driver [order_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$source getName]
      }
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  utl::error FLW 960 "[$inst getName] has no clock path to a port."
}

# Loads reached from a net through buffers
proc order_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[order_is_buffer $inst] && ![string match scan_out_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc order_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains as stitched
set chain_count 8
set chains {}
set head_nets {}
set tail_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set tail_buffer [$block findInst scan_out_buffer_$chain]
  if {$scan_in eq "NULL" || $tail_buffer eq "NULL"} {
    utl::error FLW 961 "Chain $chain has no scan_in port or scan_out_buffer_$chain."
  }
  # the net at the first scan input, behind the port's buffers
  set head ""
  set net [$scan_in getNet]
  while {$head eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[order_is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$head eq ""} {
      if {$next eq ""} {
        utl::error FLW 962 "scan_in\[$chain\] reaches no scan input."
      }
      set net $next
    }
  }
  set order {}
  set net $head
  while 1 {
    set successors {}
    foreach iterm [order_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || $inst eq $tail_buffer} {
        lappend successors $iterm
      }
    }
    if {[llength $successors] != 1} {
      utl::error FLW 963 "Chain $chain forks or stops after [llength $order] flops ([llength $successors] scan loads)."
    }
    set inst [[lindex $successors 0] getInst]
    if {$inst eq $tail_buffer} {
      break
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $order
  lappend head_nets $head
  lappend tail_buffers $tail_buffer
}

# leaves, gates and first stages
set domain [dict create]
set ::scan_leaf_of [dict create]
set ::scan_gate_of [dict create]
set chain -1
foreach order $chains {
  incr chain
  set expected [expr {$chain < 7 ? "clk" : "pclk"}]
  foreach inst $order {
    lassign [order_clock_path $inst] clock nets gate
    if {$clock ne $expected} {
      utl::error FLW 964 "Chain $chain holds [$inst getName] of $clock, not $expected."
    }
    dict set domain $inst $clock
    dict set ::scan_leaf_of $inst [lindex $nets 0]
    dict set ::scan_gate_of $inst [expr {$gate eq "" ? "(ungated)" : $gate}]
  }
}
set first_stage [dict create]
foreach inst [dict keys $domain] {
  set source [order_source [$inst findITerm D]]
  set asynchronous 0
  if {$source ne ""} {
    if {[string match *dbBTerm* $source]} {
      set asynchronous 1
    } else {
      set driver [$source getInst]
      if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} {
        set asynchronous 1
      }
    }
  }
  dict set first_stage $inst $asynchronous
}

# clock arrival of each leaf, for ties
estimate_parasitics -placement
proc order_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest item from a point, among items given as {name x y arrival}; a tie within a micron goes
# to the earlier arrival
proc order_nearest {point items} {
  set best ""
  foreach item $items {
    set distance [expr {round([order_distance $point [lrange $item 1 2]] / 1000.0)}]
    set key [list $distance [lindex $item 3]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
        ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $item]
    }
  }
  return [lindex $best 1]
}

# Flops of one leaf by nearest neighbour from a point
proc order_leaf {point insts} {
  set items [lmap inst $insts {list $inst {*}[order_location $inst] 0.0}]
  set order {}
  while {[llength $items] > 0} {
    set item [order_nearest $point $items]
    lappend order [lindex $item 0]
    set point [lrange $item 1 2]
    set items [lsearch -all -inline -not -exact $items $item]
  }
  return [list $order $point]
}

proc order_centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [order_location $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# One band: the upper half's leaves eastwards, then the lower half's westwards. A gate's leaves in
# a half go together where they stand within a sweep's reach of each other along the band; a gate
# whose leaves stand further apart is visited once at each place. From the last flop the chain goes
# to the nearest leaf ahead of it in the pass, takes the rest of that leaf's gate part by nearest
# neighbour, and each leaf's flops by nearest neighbour.
set ::gate_reach 30000
proc order_band {insts start} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [dict get $::scan_leaf_of $inst] $inst
  }
  set median [lindex [lsort -real [lmap inst $insts {lindex [order_location $inst] 1}]] [expr {[llength $insts] / 2}]]
  set halves [dict create]
  dict for {leaf members} $leaves {
    lassign [order_centroid $members] x y
    set half [expr {$y >= $median ? "upper" : "lower"}]
    dict lappend halves [list $half [dict get $::scan_gate_of [lindex $members 0]]] \
      [list $leaf $x $y [order_arrival [lindex $members 0]]]
  }
  # gate parts of each half
  set parts [dict create upper {} lower {}]
  dict for {key items} $halves {
    set part {}
    set previous ""
    foreach item [lsort -real -index 1 $items] {
      if {$previous ne "" && [lindex $item 1] - $previous > $::gate_reach} {
        dict lappend parts [lindex $key 0] $part
        set part {}
      }
      set previous [lindex $item 1]
      lappend part $item
    }
    dict lappend parts [lindex $key 0] $part
  }
  set order {}
  set point $start
  foreach half {upper lower} direction {1 -1} {
    set remaining [dict get $parts $half]
    while {[llength $remaining] > 0} {
      # the nearest leaf ahead, or the nearest of all when none is ahead
      set ahead {}
      set all {}
      foreach part $remaining index [lsearch -all $remaining *] {
        foreach item $part {
          set candidate [list $index {*}[lrange $item 1 3]]
          lappend all $candidate
          if {$direction * ([lindex $item 1] - [lindex $point 0]) >= -$::gate_reach / 10} {
            lappend ahead $candidate
          }
        }
      }
      set next [order_nearest $point [expr {[llength $ahead] > 0 ? $ahead : $all}]]
      set index [lindex $next 0]
      set items [lindex $remaining $index]
      set remaining [lreplace $remaining $index $index]
      while {[llength $items] > 0} {
        set item [order_nearest $point $items]
        set items [lsearch -all -inline -not -exact $items $item]
        lassign [order_leaf $point [dict get $leaves [lindex $item 0]]] leaf_order point
        lappend order {*}$leaf_order
      }
    }
  }
  return $order
}

proc order_net_point {net} {
  set driver [order_driver $net]
  if {$driver ne ""} {
    return [order_location [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# bands
set clk_flops {}
foreach order [lrange $chains 0 6] {
  lappend clk_flops {*}$order
}
set clk_leaves [dict create]
foreach inst $clk_flops {
  dict lappend clk_leaves [dict get $::scan_leaf_of $inst] $inst
}
# leaves from the south, each leaf's flops from the south, cut into seven equal bands
set by_leaf {}
dict for {leaf members} $clk_leaves {
  lappend by_leaf [list [lindex [order_centroid $members] 1] [lmap item [lsort -integer -index 1 \
    [lmap inst $members {list $inst [lindex [order_location $inst] 1]}]] {lindex $item 0}]]
}
set sequence {}
foreach item [lsort -real -index 0 $by_leaf] {
  lappend sequence {*}[lindex $item 1]
}
set per_chain [expr {double([llength $sequence]) / 7}]
set new_chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend new_chains [order_band [lrange $sequence $first $last] [order_net_point [lindex $head_nets $chain]]]
}
lappend new_chains [order_band [lindex $chains 7] [order_net_point [lindex $head_nets 7]]]

# No chain ends on a synchronizer's first stage or a port register.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $new_chains $chain]
  set last [llength $order]
  while {[incr last -1] >= 0 && [dict get $first_stage [lindex $order $last]]} {}
  if {$last < 0} {
    utl::error FLW 965 "Chain $chain has no flop that may end it."
  }
  lset new_chains $chain [list {*}[lreplace $order $last $last] [lindex $order $last]]
}

# hops by clock level, and scan wire, before and after
# The north strip is the rows above the SRAM row, where the global route is tightest; its scan
# wire is counted as the horizontal part of the hops with both ends there.
set ::north_strip 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set ::north_strip [expr {max($::north_strip, [[$inst getBBox] yMax])}]
  }
}
proc order_figures {label chains} {
  set leaf_hops 0
  set gate_hops 0
  set cross_hops 0
  set wire 0
  set north 0
  foreach order $chains {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set a [order_location $from]
      set b [order_location $to]
      set wire [expr {$wire + [order_distance $a $b]}]
      if {[lindex $a 1] > $::north_strip && [lindex $b 1] > $::north_strip} {
        set north [expr {$north + abs([lindex $a 0] - [lindex $b 0])}]
      }
      if {[dict get $::scan_leaf_of $from] eq [dict get $::scan_leaf_of $to]} {
        incr leaf_hops
      } elseif {[dict get $::scan_gate_of $from] eq [dict get $::scan_gate_of $to]} {
        incr gate_hops
      } else {
        incr cross_hops
      }
    }
  }
  utl::info FLW 966 [format "%s chains: %d hops on one leaf, %d between leaves of one gate, %d between gates; %.1f mm between flops, %.1f mm across the north strip" \
    $label $leaf_hops $gate_hops $cross_hops [expr {$wire / 1e6}] [expr {$north / 1e6}]]
}
order_figures Stitched $chains
order_figures Ordered $new_chains

# every flop once
set before [lsort [concat {*}$chains]]
set after [lsort [concat {*}$new_chains]]
if {$before ne $after} {
  utl::error FLW 967 "The ordered chains do not hold the stitched chains' flops."
}

# reconnect
set old_nets {}
foreach order $chains tail_buffer $tail_buffers {
  foreach inst $order {
    set input [$inst findITerm SI]
    lappend old_nets [$input getNet]
    $input disconnect
  }
  lappend old_nets [[$tail_buffer findITerm A] getNet]
}
set chain -1
foreach order $new_chains head $head_nets tail_buffer $tail_buffers {
  incr chain
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set input [$tail_buffer findITerm A]
  $input disconnect
  $input connect $net
  utl::info FLW 968 [format "Scan chain %d: %s, %d flops, from %s to %s" $chain [dict get $domain [lindex $order 0]] \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Buffers of the stitched chains' scan branches left without loads
set removed 0
set queue [lsort -unique $old_nets]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [order_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![order_is_buffer $inst] || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend queue $input
  }
}
utl::info FLW 969 "Removed $removed buffers left without loads."
estimate_parasitics -placement
