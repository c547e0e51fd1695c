# kvc_slice global and detailed routing

# Design and timing repair at global route, with that route's parasitics
export SKIP_INCREMENTAL_REPAIR = 0
