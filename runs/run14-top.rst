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
driver, so the routed database went on unchanged in its wires. The finish stage took 540 s.

Sign-off and own checks
-----------------------

The top's whole sign-off ran on this GDS (``signoff run signoff/kvc_top.toml -j 10 --record``,
flow of commit 9195a5f), with the slice's run 13c sign-off (SIGNOFF PASS) as the level below.
Passed: lock, placement, size, design, grid, structure, parasitics, corners, crossings, equiv,
lvs, bench, power, coverage, exceptions, constrained, sdc, gatesim, mutants and rtl. The
checks macros and clocks failed only because nothing failed under their pending rows any more
(``kvc_top:macros``, ``kvc_top:clocks``), which were removed: the top laid out from the routed
slice's views matches them, and the rebuilt tree meets sign-off's port skew and clock slew.
Open: slack and electrical (below), ir (below) and routing (one M3 corner-spacing violation
between ``net20411`` and ``u_req_in/_0112_`` at 36.351, 164.097 um, where the router had
ended with none). In this run the ir check stopped on VDD because
``signoff/kvc_top.power.toml`` still held run 11's feed points, one of which lies on no strap
of the present grid; VSS read 3.46%. The feed points were written again from this database
(``scripts/power_sources.tcl``: 738 on VDD and 672 on VSS, one on each M7 strap under each M8
strap of the 21.6 um grid) and ``signoff run --only ir`` read 2.27% on VDD and 2.46% on VSS,
worst inside ``u_slice_nw`` (run 11: 2.95% and 3.01%). The whole run ended after 3,189 s with SIGNOFF FAIL (21 passed; failed: macros, clocks,
levels, routing, drc; open: ir, slack, electrical). levels failed, like macros and clocks, only
on its stale pending row: the top names the slice's passing run 13c, so ``kvc_top:levels`` was
removed too. drc found one M3.S.6 marker (corner-to-corner spacing) at the same place as the
routing violation, listed as ``kvc_top:drc``. goals passed. Sign-off's figures: setup
+0.024 ns at SS, hold -0.034 ns, die 82,920.8 um2, cell area 8,414.0 um2, 557,918 um of wire,
271.2 mW. With the rows brought to this run the same results read SIGNOFF OPEN.

Setup passes in both modes at SS, TT and FF. Hold misses 96 of 25,576 endpoints at SS
(-0.034 ns, TNS -0.53 ns), 30 at TT (-0.018 ns) and 36 at FF (-0.0087 ns), in func and shift
alike. The worst are scan inputs fed from a neighbouring register (``u_merge/rsp_valid`` QN to
``u_merge/g_store[7].entry_data[140]`` SI, ``u_sketch/hold_word[1][195]`` to
``g_return[2].value[142]`` SI) and the statistics registers into ``u_axil/axil_rdata``. Slew
has 3 pins over 0.15 ns at SS (worst ``kvc_portbuf_scan_out_3_/A``, 0.1735 ns, and
``u_slice_ne/sreq_key[60]``, 0.1571 ns) and 1 at TT and FF (the same port buffer). The ECO's
settings for the top take no delay cell and no transition driver, so these were left; a delay
cell ECO of about 100 endpoints and the scan-out port buffer need one more incremental route.

``scripts/flat_timing.sh`` on both routed netlists with the flow's SPEF: setup -0.008 ns at SS
(``u_slice_nw`` write-buffer scan register to ``scan_out[2]``, TNS -0.008 ns); hold -0.034 ns
at SS (TNS -0.525 ns) and -0.009 ns at FF (TNS -0.081 ns), the same top paths as sign-off's.
Across each slice boundary every path meets hold at SS and FF (worst +0.001 ns, ``u_slice_se``
``sres_value[251]`` into ``g_return[3]``).

``scripts/check_targets.sh`` (flow SPEF): hold buffers 6.88% of the top's cell area (9,917,
578.5 um2), 5.46% with the four slices; SLVT 9.84%; axil_aclk skew 5.0 ps at SS and FF;
core_clk skew 154.7 ps at SS and 80.0 ps at FF against the plan's 50 ps (run 11: 216 ps),
with each slice at its own insertion (the slices' flip-flops 624 to 732 ps at SS, the top's
658 to 779 ps). Its floorplan note repeats a failure of ``scripts/check_floorplan.sh``:
register file bank 7 starts at x = 155.6 um, east of the die's middle (152.8 um). The
specification's band plan puts the register files at the band's west end and not in the
middle; ``KVC_REGFILE_WEST`` = 50 (run 13) moved the row's last register file past the middle,
which is what made the detours above. The row must come back west of the middle (a west
strip of about 38 um at most) with the new layer adjustment; that restarts the top at its
floorplan and was not done in this session.
