# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the level above.
set name $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The parasitics come before the constraints, so that the port budgets count
# from the extracted clock arrival. The constraints have no input drivers,
# which the model would otherwise count into every arc.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)

# Source latency stays out of the model; the level above adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name $name -library_name ${name}_$corner $::env(HANDOFF_LIB)
