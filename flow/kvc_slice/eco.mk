# kvc_slice hold ECO settings, hashed by the slice's ECO stage only

# Endpoints the ECO takes, worst first. With run 11's tree the routed slice had 305
# endpoints under 4 ps of hold at FF, and their 478 delay cells stopped in detailed routing
# with DRT-1231 (run 12). With run 12's tree it has 38 (worst -1.8 ps), and their ECO stopped
# the same way on a scan enable pin. Until the reroute's retry can name the pin, this pass
# takes none, and the slice's hold misses stay listed.
KVC_SLICE_ECO_MAX_ENDPOINTS = 0
