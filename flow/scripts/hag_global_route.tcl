# TOPMETAL1
# Over the banks TopMetal1 is the only upright layer left to the top's
# signals. Its supply stripes are blockages to the global router already,
# so the share that the floorplan held back for them is given back here.
set_global_routing_layer_adjustment TopMetal1 0

# WIRE BANDS
# The bands have kept the placed logic out of the middle of the bank-port
# channels. Repair from here on needs buffers along the channels' wires, and
# the rows next to the bands are full, so the bands are given up now. A band
# is the only hard blockage that lies 5 um or more from every block.
set block [ord::get_db_block]
set clearance [expr {5 * [$block getDbUnitsPerMicron]}]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [$inst getBBox]
    }
}
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set near 0
    foreach other $blocks {
        if {[$box xMin] < [$other xMax] + $clearance && [$box xMax] > [$other xMin] - $clearance
            && [$box yMin] < [$other yMax] + $clearance && [$box yMax] > [$other yMin] - $clearance} {
            set near 1
            break
        }
    }
    if {!$near} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "wire bands: $released released for repair"

source [file join [file dirname [info script]] hag_antennas.tcl]

source [file join [file dirname [info script]] hag_gap_power.tcl]
