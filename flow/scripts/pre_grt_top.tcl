# Global-route capacity of the top

# The register-file row blocks M1 to M4 over 33.6 um of the band's 65 um, so every net that
# crosses the row's length east to west has only the M2 and M4 strips beside it and M6 above.
# With the platform's 25% on every layer, run 13 removed 320 units of overflow there by
# detours of up to 500 um (a 60 um net at 99.8 fF) and lost 1.9 ns of setup. M4 to M7 keep
# 10% here, M2 and M3 the platform's 25% for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
