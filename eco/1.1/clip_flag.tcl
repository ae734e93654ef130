# Release 1.1 patch on the routed block of release 1.0: STATUS bit 2, CLIP
#
# Every register of the block drives only its inverted output (QN), so the lanes' tone and
# interferer bits arrive here inverted. For one sample, t (12 bits) minus i (13 bits) leaves
# the 12-bit range exactly when
#
#   clamp = i[12] ^ MAJ(t[11], i[11], ~c11),   c11 = (t[10:0] >= i[10:0])
#
# where c11 is the carry into bit 11 of t + ~i + 1. This was checked against the subtract's
# clamp for every pair of t and i. On the inverted register outputs the carry chain becomes
# c1 = t0 | ~i0, c(k+1) = MAJ(t(k), ~i(k), c(k)), and clamp = ~i12 ^ MAJ(~t11, ~i11, c11).

set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 890 "No cell $name in the libraries."
  }
  return $master
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 891 "No instance $name in the routed block."
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 892 "[$inst getName]/$pin is on no net."
  }
  return $net
}

proc register_output {name} {
  return [pin_net [find_instance $name] QN]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 893 "Net $name exists already."
  }
  return [odb::dbNet_create $::block $name]
}

# Creates a cell and its output net (the cell's name with _out), and returns the net.
# pins: input pin and net pairs.
set ::patch_cells {}
proc add_cell {name master pins {output Y}} {
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 894 "Instance $name exists already."
  }
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set out [new_net ${name}_out]
  [$inst findITerm $output] connect $out
  lappend ::patch_cells $inst
  return $out
}

# Splices a new scan flop into a chain just ahead of an existing flop, on that flop's
# clock net and scan enable, drives out with it and returns it.
proc add_scan_flop {name data anchor_name out} {
  set anchor [find_instance $anchor_name]
  set scan_in [pin_net $anchor SI]
  set inst [odb::dbInst_create $::block [find_master SDFHx1_ASAP7_75t_L] $name]
  [$inst findITerm D] connect $data
  [$inst findITerm CLK] connect [pin_net $anchor CLK]
  [$inst findITerm SE] connect [pin_net $anchor SE]
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm QN] connect $out
  [$anchor findITerm SI] disconnect
  [$anchor findITerm SI] connect $out
  lappend ::patch_cells $inst
  return $inst
}

# The same signal on a net, or on any net that buffers of it drive
proc buffered_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend copies [pin_net $inst Y]
      }
    }
    incr index
  }
  return $copies
}

# Output net of the buffer that a port drives
proc port_input {port} {
  set net [$::block findNet $port]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  utl::error FLW 895 "Input port $port drives no buffer."
}

set core_reset [register_output {u_core_reset_sync.second_stage$_DFF_P_}]

# Lanes
foreach lane {0 1} {
  set prefix "u_lane_$lane"
  set tone [list]
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend tone [register_output "$prefix.tone_10\[$bit\]\$_SDFF_PP0_"]
  }

  # Clamp of each sample: antenna 0 I and Q, antenna 1 I and Q
  set unclamped [list]
  foreach sample {0 1 2 3} {
    set antenna [expr {$sample / 2}]
    set part [expr {$sample % 2 ? "q" : "i"}]
    set tone_low [expr {12 * $sample}]
    set interferer [list]
    for {set bit 0} {$bit < 13} {incr bit} {
      lappend interferer [register_output "$prefix.interferer_${part}_10\[$antenna\]\[$bit\]\$_SDFF_PP0_"]
    }
    set name "clip_lane${lane}_sample${sample}"

    set tone_bit [add_cell ${name}_tone0 INVx1_ASAP7_75t_L [list A [lindex $tone $tone_low]]]
    set carry [add_cell ${name}_carry1 OR2x2_ASAP7_75t_L [list A $tone_bit B [lindex $interferer 0]]]
    for {set bit 1} {$bit <= 10} {incr bit} {
      set tone_bit [add_cell ${name}_tone$bit INVx1_ASAP7_75t_L [list A [lindex $tone [expr {$tone_low + $bit}]]]]
      set carry [add_cell ${name}_carry[expr {$bit + 1}] MAJx2_ASAP7_75t_L \
        [list A $tone_bit B [lindex $interferer $bit] C $carry]]
    }
    set top [add_cell ${name}_top MAJx2_ASAP7_75t_L \
      [list A [lindex $tone [expr {$tone_low + 11}]] B [lindex $interferer 11] C $carry]]
    lappend unclamped [add_cell ${name}_unclamped XNOR2x1_ASAP7_75t_L [list A [lindex $interferer 12] B $top]]
  }

  # Sticky flag: set by a clamp on a cancelled tone, cleared by the core reset
  set name "clip_lane$lane"
  set no_clamp [add_cell ${name}_no_clamp AND4x1_ASAP7_75t_L \
    [list A [lindex $unclamped 0] B [lindex $unclamped 1] C [lindex $unclamped 2] D [lindex $unclamped 3]]]
  set apply [register_output "$prefix.apply_10\$_SDFF_PP0_"]
  set flag_name "$prefix.clip_seen\$_SDFFE_PP0P_"
  set flag_out [new_net ${name}_flag]
  set keep_clear [add_cell ${name}_keep_clear OA21x2_ASAP7_75t_L [list A1 $apply A2 $no_clamp B $flag_out]]

  # The reset is taken from its buffered copy nearest the lane's output register.
  set anchor [find_instance "$prefix.out_tone\[0\]\$_SDFF_PP0_"]
  set reset_net $core_reset
  set best -1
  foreach copy [buffered_copies $core_reset] {
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        set distance [expr {abs([lindex [[$iterm getInst] getLocation] 0] - [lindex [$anchor getLocation] 0]) \
          + abs([lindex [[$iterm getInst] getLocation] 1] - [lindex [$anchor getLocation] 1])}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set reset_net $copy
        }
      }
    }
  }
  set flag_data [add_cell ${name}_data NOR2x1_ASAP7_75t_L [list A $keep_clear B $reset_net]]

  add_scan_flop $flag_name $flag_data [$anchor getName] $flag_out
  set lane_flag($lane) $flag_out
}

# Status hold and snapshot, bit 18
# The names keep the escaped brackets that the other bits carry in the database. Without them
# a parasitics reader takes the brackets for a bus index and finds no such instance.
set hold_data [add_cell clip_status_hold_data NAND2x1_ASAP7_75t_L [list A $lane_flag(0) B $lane_flag(1)]]
set hold [add_scan_flop {u_apb_config.u_status_collect.status_hold\[18\]$_DFF_P_} $hold_data \
  {u_apb_config.u_status_collect.status_hold[17]$_DFF_P_} [new_net clip_status_hold]]
set snapshot_data [add_cell clip_status_snapshot_data INVx1_ASAP7_75t_L [list A [pin_net $hold QN]]]
set snapshot [add_scan_flop {u_apb_config.u_status_fetch.status_snapshot\[18\]$_DFF_P_} $snapshot_data \
  {u_apb_config.u_status_fetch.status_snapshot[17]$_DFF_P_} [new_net clip_status_snapshot]]

# Read data bit 2
# STATUS is word 2: apb_addr[11:2] is 2, and the read is an access of an enabled slave
# outside its reset. The term is ORed into the bit ahead of its output buffer.
set address_high [add_cell clip_read_address_high OR4x1_ASAP7_75t_L \
  [list A [port_input apb_addr\[8\]] B [port_input apb_addr\[9\]] C [port_input apb_addr\[10\]] D [port_input apb_addr\[11\]]]]
set address_middle [add_cell clip_read_address_middle OR4x1_ASAP7_75t_L \
  [list A [port_input apb_addr\[4\]] B [port_input apb_addr\[5\]] C [port_input apb_addr\[6\]] D [port_input apb_addr\[7\]]]]
set apb_reset [register_output {u_apb_reset_sync.second_stage$_DFF_P_}]
set other_access [add_cell clip_read_other_access OR4x1_ASAP7_75t_L \
  [list A $apb_reset B [port_input apb_write] C [port_input apb_addr\[2\]] D [pin_net $snapshot QN]]]
set no_read [add_cell clip_read_no_access NAND3x1_ASAP7_75t_L \
  [list A [port_input apb_sel] B [port_input apb_enable] C [port_input apb_addr\[3\]]]]
set no_clip_read [add_cell clip_read_none OR4x1_ASAP7_75t_L \
  [list A $no_read B $other_access C $address_middle D $address_high]]

set output_buffer ""
foreach iterm [[$block findNet apb_rdata\[2\]] getITerms] {
  if {[$iterm isOutputSignal]} {
    set output_buffer [$iterm getInst]
  }
}
if {$output_buffer eq ""} {
  utl::error FLW 896 "apb_rdata\[2\] has no output buffer."
}
set read_data [pin_net $output_buffer A]
set read_data_low [add_cell clip_read_data_low INVx1_ASAP7_75t_L [list A $read_data]]
[$output_buffer findITerm A] disconnect
set read_data_new [add_cell clip_read_data NAND2x1_ASAP7_75t_L [list A $read_data_low B $no_clip_read]]
[$output_buffer findITerm A] connect $read_data_new

# Starting places
# Each new cell starts at the mean place of the cells on its nets, new ones included once they
# have a place, and the stage then legalizes it into the nearest free sites.
proc net_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $::placed [$neighbour getName]]} {
        lappend places [dict get $::placed [$neighbour getName]]
      }
    }
  }
  return $places
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $patch_cells
while {[llength $waiting] > 0} {
  set still {}
  set progress 0
  foreach inst $waiting {
    set neighbour_places [net_neighbours $inst]
    if {[llength $neighbour_places] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach place $neighbour_places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    set x [expr {$x / [llength $neighbour_places]}]
    set y [expr {$y / [llength $neighbour_places]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
    set progress 1
  }
  if {!$progress} {
    utl::error FLW 897 "[llength $still] patch cells have no placed neighbour."
  }
  set waiting $still
}

utl::info FLW 898 "CLIP patch: [llength $patch_cells] cells added."
