# PORT BUDGETS AFTER THE TREE
# The constraints count port delays from the registers' mean clock arrival,
# which exists only now, so they are read again before timing repair.
set ::clock_tree_built 1
source $::env(HAG_SDC)
repair_timing_helper
detailed_placement
