# Port budgets follow the built tree: read the constraints again, so that they count from the mean clock arrival,
# then repair timing and legalize
set ::clock_tree_built 1
source $::env(MEMC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
