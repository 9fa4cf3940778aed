# SUPPLY NETS
# One supply: the banks' array supply and the partitions' pins join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, vertical TopMetal1 stripes and horizontal TopMetal2 straps,
# which carry chip power and are the block's supply pins. The stripes are
# centred on TopMetal1 tracks (2.28 um apart), 17 tracks from VDD to VSS,
# so that each one takes as few signal tracks as it can. The straps stay
# 4.8 um wide, under the 5 um at which the kit's wide-line spacing (TM2.bR)
# starts, and 13.2 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 77.52 -offset 12.62 -snap_to_grid
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 36.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANKS
# Their supply pins run upright on Metal4, so Metal5 stripes cross them
# and reach the TopMetal1 stripes over the bank.
define_pdn_grid -name banks -macro -cells $::env(BANK_MACRO) -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 40.0 -offset 6.0
add_pdn_stripe -grid banks -layer TopMetal1 -width 2.2 -pitch 77.52 -offset 12.62 -snap_to_grid
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 stripes, which the core straps join from
# above. The core's own TopMetal1 stripes stay off them.
define_pdn_grid -name partitions -macro -cells $::env(PART_MACRO) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
