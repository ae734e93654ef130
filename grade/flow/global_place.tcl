# After global placement: the port registers released for legalization, then the scan chains by
# location

foreach inst $::port_registers {
  $inst setPlacementStatus PLACED
}
source [file join [file dirname [file normalize [info script]]] .. .. flow scan_stitch.tcl]
