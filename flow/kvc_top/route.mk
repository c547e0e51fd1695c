# kvc_top global and detailed routing

# The stock repair at global route is skipped. Run 10's top came to global route with setup
# -0.135 ns at SS and hold -0.095 ns at FF (TNS -78 ns), and the stock repair's hold pass, run
# with the stock settings, took about 20 endpoints a minute. The top's own repair there
# (POST_GLOBAL_ROUTE_TCL below) takes design, setup and, since run 17, hold.
export SKIP_INCREMENTAL_REPAIR = 1

# Layer capacity for the global route
export PRE_GLOBAL_ROUTE_TCL = $(KVC_FLOW)/scripts/pre_grt_top.tcl

# Design, setup and hold repair after global route
export POST_GLOBAL_ROUTE_TCL = $(KVC_FLOW)/scripts/post_grt_top.tcl

# Run 13 (register files 50 um from the west edge): the stock 30 congestion iterations took the
# overflow from 320 units to 7, all of one unit, over the last register files (x = 141 and
# 158 um), still falling (16, 9, 7 at iterations 25, 30 and the end), and the stage stopped with
# GRT-0116. The top gets 60.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
