lassign $argv top out sdc threads
set files [lrange $argv 4 end]
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $::env(HAG_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(HAG_LEFS)

# Scan flops are swapped in after the floorplan, so synthesis maps to the
# plain reset flops only.
set_dont_use $::env(HAG_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $threads

# REGISTERS
# The sign-off RTL check pairs registers by name and can't follow constant or
# merged ones, so every register of the source keeps its cell.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_ni

# CLOCK GATES
# Registers of the units named get a gate on their load enable, but none
# behind a planned gate, which would put two gates in series on a clock.
if {$::env(HAG_GATED) ne ""} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -not_behind_gates {*}$::env(HAG_GATED)
}

# DESIGN
foreach box $::env(HAG_BLACK_BOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$files
# The constraints time the reset ports for synthesis alone, so that the
# registers that they clear can be gated.
set ::hag_synthesis 1
read_sdc -read_dir /opt/signoff $sdc

# The planned gates are the kit's gate inside hag_clock_gate (u_cell), and
# they stay even where an enable looks constant.
set planned [get_cells -hierarchical *.u_cell]
puts "synthesis: [llength $planned] planned clock gates kept"
if {[llength $planned]} {
    set_dont_touch $planned
}

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
