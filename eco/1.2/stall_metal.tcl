# Release 1.2 metal-only change on the routed block of release 1.1: STATUS bit 3, STALL

set block [ord::get_db_block]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "No instance $name in the routed block."
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 911 "No net $name in the routed block."
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 912 "[$inst getName]/$pin is on no net."
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 913 "Net $name exists already."
  }
  return [odb::dbNet_create $::block $name]
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# A spare is taken only while every input sits on a tie net of its cluster and its output is
# free. It and its tie nets lose dont_touch, since a dont_touch object can't be reconnected.
set ::taken_spares {}
proc take_spare {name} {
  set inst [find_instance $name]
  if {![string match spare_* $name] || ![$inst isDoNotTouch]} {
    utl::error FLW 914 "$name is no untouched spare cell."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        utl::error FLW 914 "$name/[[$iterm getMTerm] getName] is not tied low, so the spare is in use."
      }
      $net setDoNotTouch 0
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      utl::error FLW 914 "$name/[[$iterm getMTerm] getName] drives [$net getName], so the spare is in use."
    }
  }
  $inst setDoNotTouch 0
  lappend ::taken_spares $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 915 "[$inst getName] has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Wires a taken spare gate: input pin and net pairs, and the net of its output.
proc wire_spare {inst pins output} {
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  connect $inst Y $output
}

# Puts a taken spare flop on an existing flop's scan enable, just ahead of it in its chain.
proc splice_scan {flop anchor} {
  connect $flop SE [pin_net $anchor SE]
  connect $flop SI [pin_net $anchor SI]
  connect $anchor SI [pin_net $flop QN]
}

# Output net of the buffer that an input port drives
proc port_input {port} {
  foreach iterm [[find_net $port] getITerms] {
    if {[$iterm isInputSignal]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  utl::error FLW 916 "Input port $port drives no buffer."
}

# A clock net that only buffers separate from the clk port
proc check_ungated {net} {
  set path [$net getName]
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      utl::error FLW 917 "Clock net $path has no driver."
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      utl::error FLW 917 "Clock net $path is driven through [$inst getName] ($master), not by buffers alone."
    }
    set net [pin_net $inst A]
    append path " < [$inst getName] < [$net getName]"
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
    utl::error FLW 917 "Clock net $path starts at port [[lindex [$net getBTerms] 0] getName], not clk."
  }
  utl::info FLW 918 "Clock of the stall flag: $path"
}

# Egress cluster: stall flag
# Every register drives only QN, so each new flop's D carries the register's true next value.
# The flag is set by tone_out_valid & ~tone_out_ready outside core reset. tone_out_valid is
# head_valid & ~core_reset, and head_load (~head_valid | tone_out_ready) already exists as the
# OR2 that the head register pops by, so its net serves the AOI21 in place of a spare OR2. That
# keeps the ready port's buffer at its one load and saves a 40 um branch towards the cluster.
set head_valid [find_instance {u_tone_egress.head_valid$_SDFFE_PP0P_}]
set ready [port_input tone_out_ready]
set head_load NULL
foreach iterm [$ready getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match OR2* [[$inst getMaster] getName]]} {
    set inputs [list [pin_net $inst A] [pin_net $inst B]]
    if {[lsearch -exact $inputs [pin_net $head_valid QN]] >= 0} {
      set head_load [pin_net $inst Y]
    }
  }
}
if {$head_load eq "NULL"} {
  utl::error FLW 919 "No OR2 of tone_out_ready and head_valid's QN in the output buffer."
}

# The flag's clock is head_valid's own leaf of the free-running clk tree, so it ticks at every
# edge where tone_out_valid can be high.
set stall_clock [pin_net $head_valid CLK]
check_ungated $stall_clock

set stall_flop [take_spare spare_egress_flop_2]
set stall_data [take_spare spare_egress_aoi21_0]
set stall_true [take_spare spare_egress_inv_1]

# Core reset, from its buffered copy with a load nearest the flag's gate
set core_reset_flop [find_instance {u_core_reset_sync.second_stage$_DFF_P_}]
set core_reset [pin_net $core_reset_flop QN]
set copies [list $core_reset]
set best -1
for {set index 0} {$index < [llength $copies]} {incr index} {
  foreach iterm [[lindex $copies $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend copies [pin_net $inst Y]
    } elseif {$best < 0 || [distance $inst $stall_data] < $best} {
      set best [distance $inst $stall_data]
      set stall_reset [lindex $copies $index]
    }
  }
}
if {$best < 0} {
  utl::error FLW 920 "The core reset reaches no logic."
}

set stall_flag [new_net stall_flag]
set stall_seen [new_net stall_seen]
wire_spare $stall_data [list A1 $stall_flag A2 $head_load B $stall_reset] [new_net stall_flag_data]
wire_spare $stall_true [list A $stall_flag] $stall_seen
connect $stall_flop D [pin_net $stall_data Y]
connect $stall_flop CLK $stall_clock
connect $stall_flop QN $stall_flag

# The chain takes the flag just ahead of the output buffer's register on the same clock net
# that lies nearest, so that no clock skew enters the shift path.
set anchor NULL
set best -1
foreach iterm [$stall_clock getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $stall_flop && [string match u_tone_egress.* [$inst getName]] \
      && [$inst findITerm SI] ne "NULL" && ($best < 0 || [distance $inst $stall_flop] < $best)} {
    set best [distance $inst $stall_flop]
    set anchor $inst
  }
}
if {$anchor eq "NULL"} {
  utl::error FLW 921 "No output buffer scan flop on [$stall_clock getName]."
}
splice_scan $stall_flop $anchor
utl::info FLW 922 "Stall flag [$stall_flop getName]: reset from [$stall_reset getName], ahead of [$anchor getName] in its chain."

# APB cluster: status hold and snapshot, bit 19
# Both flops take the gated clocks of bit 18, and the chain takes each ahead of its bit 18.
set hold_18 [find_instance {u_apb_config.u_status_collect.status_hold\[18\]$_DFF_P_}]
set hold_gate [find_instance u_apb_config.u_status_collect.u_hold_gate.u_cell]
set hold_clock [pin_net $hold_gate GCLK]
if {[pin_net $hold_18 CLK] ne $hold_clock} {
  utl::error FLW 923 "status_hold\[18\] is not clocked by the hold register's clock gate."
}
set hold_flop [take_spare spare_apb_flop_0]
connect $hold_flop D $stall_seen
connect $hold_flop CLK $hold_clock
connect $hold_flop QN [new_net stall_status_hold]
splice_scan $hold_flop $hold_18

set snapshot_18 [find_instance {u_apb_config.u_status_fetch.status_snapshot\[18\]$_DFF_P_}]
set snapshot_gate [find_instance u_apb_config.u_status_fetch.u_snapshot_gate.u_cell]
set snapshot_clock [pin_net $snapshot_gate GCLK]
if {[pin_net $snapshot_18 CLK] ne $snapshot_clock} {
  utl::error FLW 923 "status_snapshot\[18\] is not clocked by the snapshot's clock gate."
}
set snapshot_flop [take_spare spare_apb_flop_1]
set snapshot_data [take_spare spare_apb_inv_2]
wire_spare $snapshot_data [list A [pin_net $hold_flop QN]] [new_net stall_status_snapshot_data]
connect $snapshot_flop D [pin_net $snapshot_data Y]
connect $snapshot_flop CLK $snapshot_clock
connect $snapshot_flop QN [new_net stall_status_snapshot]
splice_scan $snapshot_flop $snapshot_18

# APB cluster: read data bit 3
# STATUS is word 2. The address decode of release 1.1 gives NAND3(apb_sel, apb_enable,
# apb_addr[3]) and the ORs of apb_addr[7:4] and apb_addr[11:8]. The read term is ORed into the
# bit ahead of its output buffer, as bit 3 of STATUS was zero until now.
set select_parts [list A [find_net clip_read_no_access_out] B [find_net clip_read_address_middle_out] \
  C [find_net clip_read_address_high_out]]
set apb_reset [pin_net [find_instance {u_apb_reset_sync.second_stage$_DFF_P_}] QN]
set qualify_parts [list A $apb_reset B [port_input apb_write] C [port_input apb_addr\[2\]]]

set read_select [take_spare spare_apb_nor3_0]
set read_qualify [take_spare spare_apb_nor3_1]
set read_none [take_spare spare_apb_nand2_0]
set read_stall [take_spare spare_apb_nor2_0]
set read_data [take_spare spare_apb_or2_0]

wire_spare $read_select $select_parts [new_net stall_read_select]
wire_spare $read_qualify $qualify_parts [new_net stall_read_qualify]
wire_spare $read_none [list A [pin_net $read_select Y] B [pin_net $read_qualify Y]] [new_net stall_read_none]
wire_spare $read_stall [list A [pin_net $read_none Y] B [pin_net $snapshot_flop QN]] [new_net stall_read]

set output_buffer NULL
foreach iterm [[find_net apb_rdata\[3\]] getITerms] {
  if {[$iterm isOutputSignal]} {
    set output_buffer [$iterm getInst]
  }
}
if {$output_buffer eq "NULL"} {
  utl::error FLW 924 "apb_rdata\[3\] has no output buffer."
}
set read_data_old [pin_net $output_buffer A]
wire_spare $read_data [list A $read_data_old B [pin_net $read_stall Y]] [new_net stall_read_data]
connect $output_buffer A [pin_net $read_data Y]

# Every input of a taken spare is wired, since each one serves with all its inputs.
foreach inst $taken_spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [string match spare_*_low_* [$net getName]])} {
      utl::error FLW 925 "[$inst getName]/[[$iterm getMTerm] getName] is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]."
    }
  }
}

utl::info FLW 926 "STALL change: [llength $taken_spares] spare cells wired."
