Run 14: the top's global route without detours
===============================================

Run 13's top reached global route with no overflow after 32 extra iterations, and the repair
after it ended at -1.612 ns of setup in the global-route estimate. Detailed routing was stopped
then. This run read that database first and changed only the global route, from the same tree
stage (commit 61fd54f's layout, run 13c slice views, 12 threads).

What the -1.6 ns was
--------------------

On run 13's ``5_1_grt.odb`` with placement parasitics, setup was -10.3 ps on 2 endpoints (two
slice ``scan_in`` pins). After a new global route in a probe session the estimate was
-1.909 ns on 428 endpoints, nearly all of them nets that run east across the band
(``sreq_wdata`` into ``u_slice_ne`` and ``u_slice_se``, ``g_return`` values, ``u_merge``
responses). The worst path::

    place17103/Y (BUFx3_ASAP7_75t_L)     cap 99.8 fF            978.3
    place17102/A                          slew 2669.3   +894.8  1873.1
    place17102/Y (BUFx5_ASAP7_75t_L)     cap 98.1 fF           2278.3
    u_slice_se/sreq_wdata[215]                                  3519.6   slack -1909.4

``place17103`` and ``place17102`` stand 60 um apart on the same row (y = 166 um), but the
net's guides run down to y = 103 um and west to x = 31 um on M2 and M3 in one-gcell steps, a
route of several hundred microns. The router had cleared its overflow with such detours.

Where the overflow came from
----------------------------

The register files are 8.36 by 33.6 um and block M1 to M4. Starting 50 um from the west edge,
their row covers x = 51 to 164 um and y = 118.9 to 152.5 um, so over that length a net
crossing the band east to west has M2 and M4 only in the 31 um beside the row, and M6 above
it. The guides of run 13 crossed x = 150 um about 2,000 times (932 on M2, 685 on M4 and 404
on M6). With the platform's 25% adjustment on every layer the cut there holds about 1,760.
The first congestion report (5 iterations) had 320 overflow units, all horizontal, 290 of
them between x = 120 and 170 um over and beside the last register-file pairs.

The fix
-------

``flow/scripts/pre_grt_top.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) keeps 25% on M2 and M3, where the
cells' pins are, and 10% on M4 to M7 (commit 1883c35). Placement, the tree and the floorplan
are as in run 13.

==============================  =================  ===================
global route                    run 13 (1f7ee36)   run 14 (1883c35)
==============================  =================  ===================
extra iterations                32                 3
overflow at the end             0                  0
wirelength                      774,962 um         657,575 um
usage M2 / M4 / M6              52.0 / 47.2 / 40.5%  43.6 / 39.8 / 31.8%
slew nets repaired after        401 (1,135 bufs)   31 (55 buffers)
setup violations at repair      98 (WNS -624 ps)   none
worst setup after repair (GR)   -1,612.1 ps        +13.9 ps
worst hold after repair (GR)    -82.6 ps           -30.9 ps
stage time                      4,901 s            858 s
==============================  =================  ===================

Detailed route
--------------

Detailed routing started from this database at 15:07 UTC (12 threads) and ended with no
violation after 11,531 s. The first pass left 25,628 violations after 47 minutes, the next ones
4,544, 3,516, 205, 56 and then 3 for several passes (metal spacing on M3) before 0. Most of
the early ones were on M2 and M3 (end-of-line keep-out 1,047 on M2, metal spacing 492 on M3,
recheck 326 on M2 after the third pass). The router's wire came to 557,918 um.

The top's ECO on this route (extract, analyze, swap; 973 s) moved 459 cells to a slower
threshold voltage and left 47 endpoints under its 4 ps hold target and 3 pins over the slew
limit in the flow's extraction. The top's ECO settings take no delay cell and no transition
driver, so the routed database went on unchanged in its wires. At the 6-hour mark the finish
stage and the top's sign-off had not ended.
