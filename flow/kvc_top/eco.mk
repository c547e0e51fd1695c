# kvc_top hold ECO settings, hashed by the top's ECO stage only

# Endpoints the ECO takes, worst first. Run 11's ECO of the worst 800 (3,200 delay cells,
# 16,586 nets rerouted) stopped in detailed routing after 25 minutes with DRT-1231 on a scan
# enable pin. A whole reroute of the top takes about 100 minutes, so this pass takes none,
# and the top's hold misses stay listed.
KVC_TOP_ECO_MAX_ENDPOINTS = 0

# Transition drivers the edit takes: none, as for the delay cells; the top repairs
# transition after global route (flow/scripts/post_grt_top.tcl).
KVC_TOP_ECO_MAX_SLEW_DRIVERS = 0
