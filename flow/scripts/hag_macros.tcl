set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts "placed [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

proc block_box {block core x0 y0 x1 y1} {
    odb::dbBlockage_create $block \
        [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
        [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]
}

# PARTITIONS
# u_part0 to u_part3 stand west to east in one orientation over the ADC
# rows, with the channels between them equal and centred on the core.
set site [[lindex [$block getRows] 0] getSite]
set parts {}
for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::env(PART_MACRO)} {
        error "no $::env(PART_MACRO) instance u_part$index"
    }
    lappend parts $inst
}
set part_master [[lindex $parts 0] getMaster]
set part_w [$part_master getWidth]
set part_h [$part_master getHeight]
set part_halo [to_dbu $::env(HAG_PART_HALO)]

# The partition pitch and origin keep to the site width, so that the
# partitions' own tracks fall on the top's and their pins are reached on
# track. The channels come out a little under the gap asked for.
set site_w [$site getWidth]
set pitch [expr {($part_w + [to_dbu $::env(HAG_PART_GAP)]) / $site_w * $site_w}]
set gap [expr {$pitch - $part_w}]
set row_w [expr {4 * $part_w + 3 * $gap}]
set part_x [expr {[$core xMin] + ([$core dx] - $row_w) / 2 / $site_w * $site_w}]
set part_y [expr {[$core yMin] + $::env(HAG_ADC_ROWS) * [$site getHeight]}]
foreach inst $parts {
    place_fixed $inst $part_x $part_y R0
    set part_x [expr {$part_x + $pitch}]
}

# The channels between the partitions stay free of cells, and halos keep
# cells off the pins on the north and south edges.
foreach inst $parts {
    set box [$inst getBBox]
    block_box $block $core [expr {[$box xMin] - $gap / 2}] [expr {[$box yMin] - $part_halo}] \
        [expr {[$box xMax] + $gap / 2}] [expr {[$box yMax] + $part_halo}]
}

# PARTITION PIN REGISTERS
# The partitions' budgets hold only while each top register that faces a
# partition pin stays within 0.5 mm of wire of it. Those registers, on the
# pin's net or behind one gate of small fanout, go into a region over the
# stretch of north edge that holds the partition's pins.
proc register_pin {iterm} {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return [[$iterm getMTerm] getName]
}

proc facing_registers {part} {
    set found {}
    foreach pin [$part getITerms] {
        set name [[$pin getMTerm] getName]
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin isSpecial] || [string match adc_i* $name] || [string match scan_* $name]
            || $name in {clk_i test_mode_i}} {
            continue
        }
        # A partition output feeds a register's D, and an input comes from a
        # register's Q.
        set output [$pin isOutputSignal]
        set near [expr {$output ? "D" : "Q"}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $part || [$other isOutputSignal] == $output} {
                continue
            }
            if {[register_pin $other] eq $near} {
                lappend found $inst
                continue
            }
            foreach next [$inst getITerms] {
                set hop [$next getNet]
                if {$hop eq "NULL" || $hop eq $net || [$next isSpecial] || [$next isOutputSignal] != $output
                    || [llength [$hop getITerms]] > 4} {
                    continue
                }
                foreach far [$hop getITerms] {
                    if {[$far getInst] ne $inst && [register_pin $far] eq $near} {
                        lappend found [$far getInst]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Global placement keeps every other cell out of a region, so a region is
# only as deep as its registers need at the placement density, with the
# growth allowance for the buffers that join them. At 150 um the regions
# held 9,000 um2 of cells in 39,000 um2 each and left 120,000 um2 of the
# strip empty (run 019).
set pin_span [to_dbu 260]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $parts {
    set box [$inst getBBox]
    set registers [facing_registers $inst]
    set area 0.0
    foreach register $registers {
        set master [$register getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set needed [expr {$area * (1 + $::env(GROWTH_ALLOWANCE) / 100.0) / $::env(PLACE_DENSITY)}]
    set pin_depth [expr {int(ceil($needed / $pin_span / $row_h)) * $row_h}]
    set region [odb::dbRegion_create $block "[$inst getName]_pins"]
    odb::dbBox_create $region [expr {[$box xMax] - $pin_span}] [expr {[$box yMax] + $part_halo}] \
        [$box xMax] [expr {[$box yMax] + $part_halo + $pin_depth}]
    set group [odb::dbGroup_create $region "[$inst getName]_pins"]
    foreach register $registers {
        $group addInst $register
    }
    puts [format "%s: %d registers at its pins, %.0f um2, region %.2f um deep" [$inst getName] \
        [llength $registers] [expr {$area / $dbu / $dbu}] [expr {double($pin_depth) / $dbu}]]
}

# Global placement would spill logic into the ADC rows, a partition's
# height away from everything it drives. A soft blockage keeps it out and
# still lets the port buffers be legalised there.
set adc_rows [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $part_y]
$adc_rows setSoft

# ADC PORTS
# Channel c enters straight under its partition pin, lane c%8 of u_part<c/8>,
# on the same layer, so the samples run up through the ADC rows alone.
# Channel 31 has no port.
for {set channel 0} {$channel < 31} {incr channel} {
    set part [$block findInst u_part[expr {$channel / 8}]]
    for {set bit 0} {$bit < 10} {incr bit} {
        set pin [$part findITerm "adc_i\[[expr {10 * ($channel % 8) + $bit}]\]"]
        set geometry [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$geometry getTechLayer] getName]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        place_pin -pin_name "adc_i\[[expr {10 * $channel + $bit}]\]" -layer $layer \
            -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
            -pin_size {0.2 0.72} -force_to_die_boundary
    }
}

# BANKS
# Two blocks of two columns by four rows, west and east of the central
# column. Rows pair up with their pin edges facing across a bank-port
# channel: the southern row of a pair mirrored (pins north), the northern
# one as drawn (pins south). Group g holds banks 4g to 4g+3; groups 0 and 1
# are the west block's southern and northern pair, 2 and 3 the east's.
# Position 0 and 2 are the inner column, 1 and 3 the outer; 0 and 1 lie
# south of the channel.
set banks [instances_of $block $::env(BANK_MACRO)]
if {[llength $banks] != 16} {
    error "expected 16 $::env(BANK_MACRO) instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_w [$bank_master getWidth]
set bank_h [$bank_master getHeight]
set bank_halo [to_dbu $::env(HAG_BANK_HALO)]
set edge_halo [to_dbu $::env(HAG_BANK_EDGE_HALO)]
set channels [lmap height $::env(HAG_BANK_CHANNEL) {to_dbu $height}]
set store_y [expr {$part_y + $part_h + $part_halo + [to_dbu $::env(HAG_STRIP)]}]
set pair_gap [expr {2 * $edge_halo}]

set pair_y [list $store_y [expr {$store_y + 2 * $bank_h + [lindex $channels 0] + $pair_gap}]]
set column_x [dict create \
    west,inner [expr {[$core xMin] + $bank_w}] \
    west,outer [$core xMin] \
    east,inner [expr {[$core xMax] - 2 * $bank_w}] \
    east,outer [expr {[$core xMax] - $bank_w}]]

foreach inst $banks {
    if {![regexp {u_group(\d)[./]u_bank(\d)[./]} [$inst getName] -> group position]} {
        error "bank [$inst getName] names no group and position"
    }
    set side [expr {$group < 2 ? "west" : "east"}]
    set column [expr {$position % 2 ? "outer" : "inner"}]
    set y [lindex $pair_y [expr {$group % 2}]]
    if {$position < 2} {
        place_fixed $inst [dict get $column_x $side,$column] $y MX
    } else {
        set channel [lindex $channels [expr {$group % 2}]]
        place_fixed $inst [dict get $column_x $side,$column] [expr {$y + $bank_h + $channel}] R0
    }
}

# The pin edge keeps the full halo for pin access, the other edges the edge
# halo. A bank's NWell runs along its west and east edges, and a cell's
# NWell reaches up to 0.30 um past its outline, so the sides keep the kit's
# 1.8 um of PWell between NWells of different nets (NW.b1) plus that
# overhang. At 2 um an o21ai_1 on the last site beside the central column
# broke the rule (run 020).
set side_halo [expr {max($edge_halo, [to_dbu 2.1])}]
foreach inst $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south $edge_halo
        set north $bank_halo
    } else {
        set south $bank_halo
        set north $edge_halo
    }
    block_box $block $core [expr {[$box xMin] - $side_halo}] [expr {[$box yMin] - $south}] \
        [expr {[$box xMax] + $side_halo}] [expr {[$box yMax] + $north}]
}

# WIRE BANDS
# The middle of each bank-port channel, above the height that the channel's
# logic needs, is a wire band along the inner columns, where the wires of
# all four banks of a group pass, or along both columns. A soft band keeps
# global placement out and lets buffers be legalised in it. A hard band keeps
# every cell out, since a soft one filled at the channels' mouths at 68%
# (run 015), until global routing gives it up for repair. The central column
# stays open.
set west_x1 [expr {[dict get $column_x west,inner] + $bank_w}]
set east_x0 [dict get $column_x east,inner]
set length [expr {$::env(HAG_BAND_COLUMNS) * $bank_w}]
foreach y $pair_y channel $channels band $::env(HAG_WIRE_BAND) {
    set wire_band [to_dbu $band]
    if {$wire_band > 0 && $length > 0} {
        set band_y [expr {$y + $bank_h + ($channel - $wire_band) / 2}]
        foreach {x0 x1} [list [expr {$west_x1 - $length}] $west_x1 $east_x0 [expr {$east_x0 + $length}]] {
            set blockage [odb::dbBlockage_create $block $x0 $band_y $x1 [expr {$band_y + $wire_band}]]
            if {$::env(HAG_BAND_SOFT)} {
                $blockage setSoft
            }
        }
    }
}
