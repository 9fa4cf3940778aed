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
# driving cell into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Source latency stays out of the model; the top adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name hag_part -library_name hag_part_$corner $out/hag_part_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/hag_part.lef
}
