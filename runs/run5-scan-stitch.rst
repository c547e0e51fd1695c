Run 5: slice chains stitched by location
========================================

Commands: ``make -f flow/flow.mk KVC_BUILD=build top-place slice-report top-report``, then
``scripts/check_floorplan.sh`` and ``signoff run ... --early`` at both levels. The slice's
placement stage now ends with ``flow/scripts/scan_stitch.tcl`` (sourced by
``post_detail_place.tcl``) before ``global_connect``.

``scan_stitch.tcl`` splits the scan flip-flops into as many vertical bands of equal count as
the slice has ``scan_in`` ports, threads each band row by row in a snake, and joins the last
flip-flop to its ``scan_out`` port in place of the tie cell::

  scan_stitch: 5876 flip-flops in 16 chains, 367 to 368 long, 395 ms

============  ===========  ==========  ===========  =============================================
level         setup WNS    setup TNS   hold WNS     note
============  ===========  ==========  ===========  =============================================
kvc_slice     +0.047 ns    0.000 ns    -0.006 ns    hold: ``scan_in[0]`` straight into the first SI
kvc_top       +0.185 ns    0.000 ns    +0.016 ns    slices timed by their views of this run
============  ===========  ==========  ===========  =============================================

Slow corner, ``func``, ideal clocks, estimated parasitics. The new hold miss is the path from a
``scan_in`` port, with its input delay of 0 ps at the minimum, into the first flip-flop's SI
pin. Hold repair after the clock tree, with ``scan_en`` free in the flow, is where it is to be
fixed; it is not fixed in this run.

Checks: ``KVC_REQUIRE_CHAINS=1 scripts/check_floorplan.sh kvc_slice`` passes 21 of 21 (16
chains stitched, 367 to 368 flip-flops, balance 1.003). The top's check traces 64 chains of
367 and 368 through the slices and fails on the 32 own chains that are not stitched yet
(``FAIL scan chains stitched 64 of 96``). ``signoff run --early`` passes its checks at both
levels once the slice configuration gives its scan ports the top's 40% budget in ``func``.
