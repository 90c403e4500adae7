# Port budgets count from the mean arrival of the built tree, so the constraints are read again now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_SOURCE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
