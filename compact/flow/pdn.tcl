# Power grid of the compact part
# The tree's strap pattern (flow/pdn.tcl): M1 and M2 rails, M5 to M9 straps of the same widths,
# spacings and pitches, each layer's pattern centred on the core so that both core edges lie
# within half a pitch of a strap, the M9 straps as the block's power pins, and the SRAMs' own M5
# straps. Over the compact core the centring gives the offsets that the grid's log reports.
source [file join [file dirname [file normalize [info script]]] .. .. flow pdn.tcl]
