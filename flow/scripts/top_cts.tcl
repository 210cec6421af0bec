# Port budgets and repair on the built tree
# The budgets count from the tree's mean arrival at the port registers, so read the
# constraints again once the tree exists, then repair against them.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
