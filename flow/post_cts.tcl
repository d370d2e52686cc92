# After the clock tree: SRAM clock taps, port budgets from the tree's mean arrival, then timing repair

source $::env(MHD_ROOT)/flow/clock_taps.tcl

set ::clock_tree_built 1
source $::env(MHD_FUNC_SDC)
source $::env(MHD_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
