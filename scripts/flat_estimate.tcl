# DESIGN
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_db $::env(FLAT_DB)

# PARASITICS FROM PLACEMENT
# The kit's wire resistance and capacitance per layer, as in the flow.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# NETLIST
# Cells without logic (fill, decap, antenna diodes, taps) stay out, since
# the timer needs none of them.
set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(FLAT_NETLIST)
