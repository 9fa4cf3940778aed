# TOPMETAL1
# Over the banks TopMetal1 is the only upright layer left to the top's
# signals. Its supply stripes are blockages to the global router already,
# so the share that the floorplan held back for them is given back here.
set_global_routing_layer_adjustment TopMetal1 0

source [file join [file dirname [info script]] hag_antennas.tcl]
