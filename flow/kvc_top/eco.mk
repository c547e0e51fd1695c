# kvc_top hold ECO settings, hashed by the top's ECO stage only

# Endpoints the ECO takes, worst first. Run 10's top came to global route with hold TNS
# -78 ns at FF over about 2,700 endpoints; an ECO that inserts a few thousand cells reroutes
# most of the band. This pass takes the worst 800 and leaves the rest listed as misses.
KVC_TOP_ECO_MAX_ENDPOINTS = 800
