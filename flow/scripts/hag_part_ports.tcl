# PORT BUFFERS
# The scan chains are stitched after the ports were buffered, so their ends
# meet a flop straight at the pin. Any port whose net still reaches a cell
# other than a buffer gets one of its own at the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk_i"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match {sg13g2_buf_*} [$master getName]] && [$master getType] ne "CORE_ANTENNACELL"} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    # The port keeps its net, whose name the netlist gives the port, and
    # the cells move to a new net behind the buffer.
    set inst [odb::dbInst_create $block $buffer_master "port_buffer_$count"]
    set inner [odb::dbNet_create $block "port_net_$count"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm X] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 4000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}
puts "buffered $count ports"

# PORT DIODES
# The partition's LEF carries no antenna values, so the top's router cannot
# see the gates behind an input pin. A diode beside the first cell of every
# input guards it against the top's wires.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            break
        }
    }
    if {$load eq ""} {
        continue
    }
    set inst [odb::dbInst_create $block $diode "port_diode_$count"]
    [$inst findITerm A] connect $net
    lassign [$load getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}
global_connect
detailed_placement
puts "placed $count port diodes"
