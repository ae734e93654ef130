# Block pins of the compact part
# The tree's pin-order file and placement (flow/pin_order.txt, flow/pins.tcl): each edge's pins in
# the file's order, spread evenly over the core's span of that edge and set on the pin layer's
# tracks, M5 on the north edge and M4 on the west. Over the compact core that gives 0.736 um
# between the 286 north pins and 1.011 um between the 102 west pins.
source [file join [file dirname [file normalize [info script]]] .. .. flow pins.tcl]
