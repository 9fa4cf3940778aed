# SCAN CHAINS
# The scan flops are ordered along a serpentine over bands of rows, from the
# south edge up, and the order is cut into chains of equal length, so that
# every chain links neighbours. Each chain starts at scan_in_i[k] and ends at
# scan_out_o[k], which the RTL ties low until now.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(20.0 * $dbu)}]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

set keyed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
set count [llength $ordered]
set chains $::env(SCAN_CHAINS)
if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]

    set previous [[$block findBTerm "scan_in_i\[$chain\]"] getNet]
    foreach flop [lrange $ordered $first $last] {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            $output connect $previous
        }
    }

    # The tie that held the scan output goes with its net.
    set port [$block findBTerm "scan_out_o\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
}
