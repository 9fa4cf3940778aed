read_db $::env(HANDOFF_DB)

# PHYSICAL CELLS
# Fill, decap, taps, end caps and antenna diodes go by their LEF class, and
# any other cell without a signal pin with them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set class [$master getType]
        if {!$signals || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|CORE_FEEDTHROUGH|ENDCAP|COVER)} $class]} {
            lappend physical [$master getName]
        }
    }
}
puts "physical cells: [lsort $physical]"

# NETLISTS
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
