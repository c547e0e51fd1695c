# kvc_slice hold ECO settings, hashed by the slice's ECO stage only

# Endpoints the ECO takes, worst first. In run 12 the routed slice had 305 endpoints under
# 4 ps of hold at FF (worst -29.5 ps), and their 478 delay cells with 8,224 nets rerouted
# stopped in detailed routing with DRT-1231 on s3_value[121]/D after four passes. This
# pass takes none, and the slice's hold misses stay listed.
KVC_SLICE_ECO_MAX_ENDPOINTS = 0
