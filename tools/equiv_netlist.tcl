# DESIGN
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# They go from this session's copy alone, since the database is never saved.
# The reference leaves them out too, as the RTL ties them low.
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQUIV_REMOVE_PORTS) {
        if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$::env(EQUIV_REMOVE_PORTS) ne "" && $removed == 0} {
    error "equivalence: none of the ports $::env(EQUIV_REMOVE_PORTS) found in $::env(EQUIV_DB)"
}
puts "equivalence: $removed scan output bits removed"

write_verilog $::env(EQUIV_NETLIST)
