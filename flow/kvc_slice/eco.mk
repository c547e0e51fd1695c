# kvc_slice hold ECO settings, hashed by the slice's ECO stage only

# Endpoints the ECO takes, worst first. With run 11's tree the routed slice had 305
# endpoints under 4 ps of hold at FF, and with run 12's 38 (worst -1.8 ps). ECOs of both
# sizes stopped with DRT-1231 until the reroute took in the nets split on a pin
# (flow/scripts/eco_reroute.tcl).
KVC_SLICE_ECO_MAX_ENDPOINTS = 40

# Drivers of nets over the transition limit after the swaps that the edit takes (a larger
# size or a buffer). The swapped run 13 slice had two (three pins, 150.6 to 154.1 ps at SS).
KVC_SLICE_ECO_MAX_SLEW_DRIVERS = 10
