# FIFO MACROS
# Both halves stand against the north and west core edges, pin edges facing
# across the FIFO channel: the northern one as drawn (pins on its south
# edge), the southern one mirrored (pins on its north edge). The corridor to
# their east carries the flow from the channels up to the north pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set edge_halo [expr {round($::env(MACRO_EDGE_HALO) * $dbu)}]
set channel [expr {round($::env(FIFO_CHANNEL) * $dbu)}]

set fifo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FIFO_MACRO)} {
        lappend fifo $inst
    }
}
if {[llength $fifo] != 2} {
    error "expected two $::env(FIFO_MACRO) instances, found [llength $fifo]"
}
set fifo [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifo]

set height [[[lindex $fifo 0] getMaster] getHeight]
set x [$core xMin]
set top [$core yMax]
foreach inst $fifo orient {R0 MX} y [list [expr {$top - $height}] [expr {$top - 2 * $height - $channel}]] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "placed [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# HALOS
# Hard blockages keep every cell, repair buffers included, out of the halo:
# the full halo on the pin edge, which faces the channel, and the edge halo
# on the others.
foreach inst $fifo {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set south $halo
        set north $edge_halo
    } else {
        set south $edge_halo
        set north $halo
    }
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $edge_halo, [$core xMin])}] [expr {max([$box yMin] - $south, [$core yMin])}] \
        [expr {min([$box xMax] + $edge_halo, [$core xMax])}] [expr {min([$box yMax] + $north, [$core yMax])}]
}

# READ REGISTERS
# Each read data pin feeds one register with no logic between, and the
# macro's 6.6 ns read leaves about half a nanosecond, so these registers are
# fixed in the channel row next to their pins before global placement.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $fifo {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - $row_height}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo}]
        set y [expr {[$core yMin] + ($y - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
    }
    set orient ""
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            set orient [$row getOrient]
        }
    }

    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match "B_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend captures [list [[$iterm getBBox] xCenter] [$load getInst]]
            }
        }
    }

    set x [$box xMin]
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {max($x, $pin_x - $width / 2)}]
        set x [expr {[$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
    if {$x > [$core xMax]} {
        error "the read registers of [$inst getName] run past the core"
    }
    puts "placed [llength $captures] read registers of [$inst getName] at [expr {double($y) / $dbu}]"
}
