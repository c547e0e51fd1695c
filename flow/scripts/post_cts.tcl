# Timing repair after the clock tree

# The port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree is built. SDC_FILE is unset in this stage, so KVC_SDC names them.
set ::clock_tree_built 1
source $::env(KVC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
