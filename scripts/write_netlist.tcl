# DESIGN
read_db $::env(NETLIST_DB)

# NETLIST
# Physical cells without logic (fill, decap, antenna diodes) are left out,
# since the simulation models have no body for them.
set removed {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        set name [$cell getName]
        if {[regexp {^sg13g2_(fill|decap|antennanp)} $name]} {
            lappend removed $name
        }
    }
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
