# ROUTER REPAIR
# The router's own repair commands, under the names that the flow's scripts
# call. The global-route hook (flow/scripts/hag_grt_repair.tcl) and the
# top's ECO (flow/scripts/hag_eco.tcl) source this file through
# HAG_ROUTER_HOOK.

# Setup and hold repair, inside the flow, that changes only the cells of
# failing paths: laypnr's repair_timing with -few_cells, through the flow's
# helper and its margins.
proc failing_path_repair {} {
    repair_timing_helper -few_cells
}

# laypnr's repair of routed timing: it extracts with the rules given,
# repairs slew, capacitance, setup and hold, routes each round's changes and
# takes back the cells that do not route or gain, with its extra rounds
# (-more_rounds). Margins, limits in hand and the router's options come from
# the ECO's settings.
proc routed_repair {rules} {
    repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -more_rounds \
        -extract_args [list -ext_model_file $rules -allow_connection_faults] \
        -design_args [list -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)] \
        -route_args $::env(ECO_ROUTE_ARGS)
}
