# REPAIR AFTER THE LAST GLOBAL ROUTE
# The flow repairs slew, capacitance and timing on the first global routes
# and then routes the changed nets again. In the crowded central column those
# new routes detour: in run 023 the flow's repair ended at +0.863 ns, and the
# routes after it read -1.04 ns with an a22oi_1 driving 0.28 pF at a 3.6 ns
# slew, which the detailed route took to -1.814 ns and the ECO then repaired
# over 4,567 nets that no longer routed. Here the repair runs again on the
# routes that it leaves, in rounds until a round starts with setup and hold
# met and no slew or capacitance violation, at most GRT_REPAIR_ROUNDS. Each
# round changes only the cells of failing paths (failing_path_repair, from
# the router hook HAG_ROUTER_HOOK), and the guides are written again from
# the last routes.
#
# The rounds do not converge steadily: each one's new routes detour in the
# column again. In run 024 four rounds started at -1.043, -1.564, -0.441 and
# -0.771 ns, and the routes after the fourth read +0.403 ns with 15 bank
# inputs over the macro's slew limit, which the ECO mends. Six rounds with a
# buffer at each such bank input ended at -0.030 ns, and rounds that routed
# the whole design again rather than the changed nets at -0.217 ns.
source $::env(HAG_ROUTER_HOOK)
set rounds $::env(GRT_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -global_routing
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
    set violations [regexp -all {VIOLATED} $electrical]
    puts [format "grt repair: round %d starts at setup %.3f ns, hold %.3f ns, %d slew or capacitance violations" \
        $round $setup $hold $violations]
    if {$setup >= 0 && $hold >= 0 && $violations == 0} {
        break
    }
    if {$round > $rounds} {
        break
    }
    global_route -start_incremental
    repair_design_helper
    failing_path_repair
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair$round.rpt
}
write_guides $::env(RESULTS_DIR)/route.guide
