# kvc_slice global and detailed routing

# No repair at global route. In the slice's logic strip below the SRAM row, the stock
# repair's buffers found no site within the legalizer's reach of 27 um (DPL-0036). With a
# reach of 81 um the legalizer moved enough cells (13% more wire) that the incremental route
# ran 25 minutes without ending, and a new global route needed more than 20 extra iterations.
# What is left after the tree stage's repair goes to an ECO on the routed slice.
export SKIP_INCREMENTAL_REPAIR = 1
