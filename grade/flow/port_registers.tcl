# Port registers at their pins
# Timing-driven placement pulls the stream interfaces' control registers (valid/ready, skid
# counts and the symbol fields) towards the logic that they feed, up to 230 um from their north
# pins. Each register of the three stream units within a few cells of a north pin is set next to
# its pins and held there through global placement, which then places the handshake logic between
# pin and register, so that the long wire falls in a register-to-register path with the whole
# cycle. They are released again for legalization after global placement (global_place.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_register_depth 4
set port_register_distance [expr {15 * $dbu}]
set port_register_row_offset [expr {2 * $dbu}]
set port_register_units {u_tone_ingress u_chan_ingress u_tone_egress}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Registers reached from each north pin through at most port_register_depth logic cells
set register_pins [dict create]
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found || $y < [$core yMax] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  for {set level 0} {$level <= $port_register_depth && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        if {[sequential $inst]} {
          set pin [[$iterm getMTerm] getName]
          set unit [lindex [split [$inst getName] .] 0]
          if {![[$inst getMaster] isBlock] && $pin in {D QN Q} && $unit in $port_register_units} {
            dict lappend register_pins [$inst getName] [list $x $y]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && ![$other_net isSpecial] && ![dict exists $seen [$other_net getName]]} {
              dict set seen [$other_net getName] 1
              lappend next $other_net
            }
          }
        }
      }
    }
    set frontier $next
  }
}

# Each register farther than port_register_distance from the middle of its pins goes next to them.
set moved 0
set ::port_registers {}
dict for {name locations} $register_pins {
  set inst [$block findInst $name]
  set pin_x 0
  foreach location $locations {
    set pin_x [expr {$pin_x + [lindex $location 0]}]
  }
  set pin_x [expr {round($pin_x / double([llength $locations]))}]
  set target_y [expr {[$core yMax] - $port_register_row_offset - [[$inst getMaster] getHeight]}]
  lassign [$inst getLocation] inst_x inst_y
  if {[$inst getPlacementStatus] eq "NONE" || abs($inst_x - $pin_x) + abs($inst_y - $target_y) > $port_register_distance} {
    utl::info FLW 921 [format "Port register %s held at %.1f %.1f um." $name \
      [expr {$pin_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
    $inst setLocation $pin_x $target_y
    $inst setPlacementStatus FIRM
    lappend ::port_registers $inst
    incr moved
  }
}
utl::info FLW 922 "[dict size $register_pins] port registers within $port_register_depth cells of a north pin, $moved held at their pins."
