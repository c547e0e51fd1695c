# kvc_top global and detailed routing

# No repair at global route, as in the slice. What is left after the tree stage's repair
# goes to an ECO on the routed top.
export SKIP_INCREMENTAL_REPAIR = 1
