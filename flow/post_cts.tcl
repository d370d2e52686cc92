# After the clock tree: port budgets follow the tree's mean arrival, then timing repair

set ::clock_tree_built 1
source $::env(MHD_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
