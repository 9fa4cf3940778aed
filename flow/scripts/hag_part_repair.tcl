# CAPACITANCE AFTER TIMING REPAIR
# Timing repair at global route buffers paths without the 1.12 times the
# extracted capacitance at which sign-off times the slow corner, and one of
# its buffers came out at 320.7 fF against its limit of 300 fF (run 019).
# Design repair runs once more after it, on the global routes, with
# HAG_CAP_MARGIN percent of each capacitance limit in hand, and the guides
# that detailed routing follows are written anew.
global_route -start_incremental
repair_design -cap_margin $::env(HAG_CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
