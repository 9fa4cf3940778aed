# One corner a session: with several corners loaded, every view would get
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The constraints lack the input drivers, since the model would count the
# driving cell into every arc. The routed database is timed with its tree
# and extracted wires.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/hag_part_$corner.spef
read_spef $out/hag_part_$corner.spef

# Source latency stays out of the model; the top adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name hag_part -library_name hag_part_$corner $out/hag_part_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/hag_part.lef
}
