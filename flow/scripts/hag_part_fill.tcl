# FILL
# Fill goes in before detailed routing, so the router sees it; plain fill
# cells only, since the kit's decap cells break its rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
