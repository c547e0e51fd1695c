# kvc_top hold ECO settings, hashed by the top's ECO stage only

# Endpoints the ECO takes, worst first. Run 11's ECO of the worst 800 (3,200 delay cells,
# 16,586 nets rerouted) stopped in detailed routing after 25 minutes with DRT-1231 on a scan
# enable pin; the reroute has since taken in the nets split on a pin
# (flow/scripts/eco_reroute.tcl). Run 14's swaps left 96 endpoints under zero at the slow
# corner in sign-off (-0.034 ns), 117 under 8 ps in the ECO's view: all of them are taken.
KVC_TOP_ECO_MAX_ENDPOINTS = 400

# Transition drivers the edit takes: all (run 14: wire5008 into kvc_portbuf_scan_out_3_/A
# and place15833 into u_slice_ne/sreq_key[60]).
KVC_TOP_ECO_MAX_SLEW_DRIVERS = 20

# Nets rerouted in the edit whatever else it changes, named after a sign-off run of the
# routed layout. Run 15 rerouted net20411 and u_req_in/_0112_, the two nets of run 14's M3
# corner-to-corner spacing marker (M3.S.6); those names belong to run 14's layout, and the
# layout of run 16 has none listed yet.
KVC_TOP_ECO_REROUTE_NETS =
