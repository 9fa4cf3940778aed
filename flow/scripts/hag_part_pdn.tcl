# SUPPLY NETS
# The partition has one supply, so the FIFO macros' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under vertical TopMetal1 stripes, which are also the block's
# supply pins. The top joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# FIFO MACROS
# Their supply pins run upright on Metal4, so Metal5 stripes cross them and
# carry the supply up to TopMetal1.
define_pdn_grid -name fifo -macro -cells $::env(FIFO_MACRO) -voltage_domains CORE
add_pdn_stripe -grid fifo -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}
