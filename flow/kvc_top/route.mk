# kvc_top global and detailed routing

# Repair at global route. Without it (as in the slice), run 10's top came to global route
# with setup -0.135 ns at SS and hold -0.095 ns at FF (TNS -78 ns): the tree stage had
# repaired hold to +10 ps on placement parasitics, and the routed clock leaves came out
# slower than estimated (one leaf buffer 100 ps at FF). The band has room for the repair's
# buffers, which the slice's logic strip did not.
export SKIP_INCREMENTAL_REPAIR = 0
