# SCAN FLOPS
# Every reset flop becomes its muxed-scan twin, with the test enable on
# scan_en_i. The twin has two more pins, so the flop is made anew under its
# own name rather than swapped in place. Chains are stitched after global
# placement; until then the scan data pins stay open.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en_i] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        set skip [expr {$skip || [string match $pattern $name]}]
    }
    if {$skip} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# CLOCK GATES
# Synthesis ties the test enable of the gates that it adds low. Shift needs
# every gate open, so those join the planned gates on test_mode_i, and the
# unused tie cells go.
set test_mode [[$block findBTerm test_mode_i] getNet]
set rewired 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $test_mode} {
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied 1
        }
    }
    if {$tied} {
        $enable disconnect
        $enable connect $test_mode
        incr rewired
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
        continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
}
puts "scan: $rewired clock gates given the test mode"
