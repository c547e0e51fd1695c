Run 19: the top's detailed route on run 18's tree, and its ECO
==============================================================

Run 18 left the top at global route on the tree built without the builder's obstruction move
(attempt 3, commit 5ec97a9): no overflow, setup +13.5 ps, hold -22.8 ps on 155 endpoints, four
pins over 150 ps. Run 19 routes that database in detail and runs the post-route ECO on it.
Every flow stage ran with 12 threads (``make top-finish``). The stages up to ``grt.stamp``
were not run again: their hashes matched the committed scripts. A clean checkout's
``make signoff`` ran beside it at the lowest priority (see the runs table); that run's figures
are not used here.

Detailed route
--------------

``route.stamp: done in 8128 s`` (commit ca7bde1). The router took 2 h 9 min and ended with no
violation after six passes:

=====================  =======  =====  =====  ====  ====  ====
pass                   0        1      2      3     4     5
=====================  =======  =====  =====  ====  ====  ====
violations             26,259   4,776  3,948  167   6     0
elapsed (min)          27.8     39.9   32.8   21.7  6.1
=====================  =======  =====  =====  ====  ====  ====

579,093 um of wire and 645,930 vias. Run 16's route of the tree it replaced needed 14 passes
and 3 h 11 min (26,147, 5,213, 4,210, 334, 111, ... , 0; 578,833 um), and run 18's attempt 2,
with 20 clock pins over 150 ps, was still at 336 violations after seven passes when it was
stopped.

The routed top before its ECO
-----------------------------

The ECO stage's extraction and analysis (``flow/scripts/eco_hold.tcl``, the flow's own
extraction of the routed database, both corners) read:

::

    eco_hold: routed and extracted: slow setup 9.2 hold -5.5, fast setup 259.3 hold -22.5 ps
    eco_hold: 633 endpoints under 8.0 ps, 633 listed, 0 left

Run 16's routed top read setup -9.4 ps and hold -32.0 ps at the same step, with 2,487
endpoints under 8 ps. Of run 19's 633, 356 end in ``u_promote``, 166 in ``u_sketch``, 48 in
``u_merge``, 38 in ``u_req_in`` and 4 in ``u_axil``. Global route had predicted -22.8 ps on
155 endpoints under zero; the routed figure is -22.5 ps.

``scripts/check_targets.sh`` on a copy of the routed database, with the ECO's SPEF and the
routed slice's database and SPEF for the slices:

::

    FAIL  core_clk skew (slow)   139.7 ps (u_slice_se/u_wbuf/g_slot[6].value[213]$_DFF_P_/CLK to u_promote/g_recent[3].entry_key[101]$_DFF_P_/CLK) over 11309 flip-flops and 4 slices, budget 50 ps
    FAIL  core_clk skew (fast)   67.0 ps (u_slice_se/u_wbuf/clear_other[6]$_DFFE_PP_/CLK to u_promote/g_recent[3].entry_key[101]$_DFF_P_/CLK) over 11309 flip-flops and 4 slices, budget 50 ps
    INFO  core_clk insertion delay (slow)    801.4 ps latest, 743.1 mean, 708.2 earliest over 11309 flip-flops
    INFO  core_clk at u_slice_se (slow)      355.6 ps at core_clk, 661.7 to 709.0 ps at its 5876 flip-flops
    INFO  core_clk at u_slice_ne (slow)      394.8 ps at core_clk, 700.9 to 748.2 ps at its 5876 flip-flops
    INFO  axil_aclk insertion delay (slow)   775.3 ps latest, 773.8 mean, 771.0 earliest over 155 flip-flops
    PASS  axil_aclk skew (slow)              4.3 ps over 155 flip-flops, budget 50 ps
    INFO  core_clk macro clock pins (slow)   667.6 to 670.7 ps over 8 pins, flip-flop mean 743.1

The plan's 50 ps stays missed: 139.7 ps at SS (run 15: 156.4 ps) and 67.0 ps at FF (run 15:
80.1 ps). The spread has two parts. The slices' flip-flops are clocked early: ``u_slice_se``'s
at 661.7 to 709.0 ps, as its clock pin is reached at 355.6 ps against 394.8 ps at
``u_slice_ne``. The latest top flip-flops are ``u_promote``'s recent-entry keys (801.4 ps),
which are also where most of the hold endpoints end. axil_aclk's mean stands 30.7 ps after
core_clk's at SS in the routed top; the tree stage had them within 1 ps on the calibrated
estimate and 47.5 ps apart at the M5 estimate.

What limits the budget: each slice's own flip-flops spread 47.2 to 47.3 ps in this check
(the slice's own 47.2 ps, row ``slice_skew_budget``), so with a 50 ps budget over the top and the
slices together every slice's clock pin would have to arrive within about 3 ps of the others and
every top flip-flop inside the slices' window. Here the four slice clock pins arrive over 39.2 ps
(355.6 to 394.8 ps) and the top's own flip-flops over 93.2 ps (708.2 to 801.4 ps). The budget
is not met by any tree that the top has had (run 11: 216 ps, run 15: 156.4 ps, run 16's tree
stage: 128.2 ps, run 19: 139.7 ps) and stays listed with run 19's figure.

The same run's check lists one item that is not a target here: 94,728 of 246,454 supply pins
connected in ``5_route.odb``. The route stage writes its database before the fill stage's
``global_connect``; the finished database is checked by ``scripts/check_floorplan.sh``.

The ECO
-------

The swaps (``eco_hold.tcl``, swap step) moved 523 cells to a slower threshold voltage in four
rounds and left the fast corner at -16.4 ps:

::

    eco_hold: swap round 1: 591 endpoints under 8.0 ps, 424 cells swapped: slow setup 9.2 hold 6.1, fast setup 266.1 hold -16.4 ps
    eco_hold: swap round 2: 296 endpoints under 8.0 ps, 95 cells swapped: slow setup 9.2 hold 9.0, fast setup 266.1 hold -16.4 ps
    eco_hold: 523 cells swapped to a slower threshold voltage, 120 endpoints left under 4.0 ps

``eco_top.tcl`` then listed 129 endpoints under 4 ps over the paths at every corner (62 under
zero; 103 in ``u_promote``, 12 in ``u_merge``, 8 in ``u_req_in``, 6 top return registers),
which take 152 delay cells (107 take one, 21 two, one three), and five transition drivers.

The first edit stopped:

::

    eco_top: slew driver u_slice_se/sres_valid (kvc_slice): kvc_eco_slew_331499 halfway to g_return[3].u_gate/u_icg_clone8/ENA (57.6 um) at 266.6 104.6
    Error: eco_top.tcl, 246 invalid command name "NULL"

The list had named the output ports ``prm_key[69]`` and ``prm_key[71]`` as transition
drivers: the relist took every pin of output direction in the transition report for a driver,
and a top-level output port is a load of the net that reaches it. Commit 206490d lists an
output port under the cell pin that drives its net, read from the database. A relist of the
same swapped database in a scratch folder then read:

::

    output1242/Y BUFx2_ASAP7_75t_L {{prm_key[69]}}
    output1245/Y BUFx2_ASAP7_75t_L {{prm_key[71]}}

and a scratch edit up to the reroute resized both to BUFx3, put six buffers halfway to far
loads (three on ``u_slice_se/sres_valid``'s way to the return gates' enables, two on
``place17025``, one on ``place15636``) and legalized the 158 new cells with 4.9 um of
displacement at most. The ECO stage was started again at commit 206490d from its extraction.

The ECO's reroute, killed
-------------------------

The second ECO stage's edit inserted the 152 delay cells and six buffers, resized two drivers and
handed 4,568 nets to the router (``eco_reroute: 138 nets split on a pin``). The router's first
pass took 36 min and left 10,839 violations; in its second pass, at 70% (5,624 violations,
about 00:45 UTC), the kernel's out-of-memory killer stopped it:

::

    Out of memory: Killed process 30578 (openroad.bin) total-vm:21828284kB, anon-rss:20379656kB
    make: *** [flow/flow.mk:240: /work/main/build/kvc_top/eco.stamp] Error 1

Beside it on the 47 GB machine ran two scratch checks of this session whose make had been
stopped but whose OpenROAD process had not: the top's edit up to its reroute (16.0 GB, which had
gone on into the reroute at two threads for two hours) and the slice's edit of the release run's
database (5.5 GB). The release run's sign-off steps ran too. The scratch processes were found
and stopped at 01:33 UTC. Scratch runs are now stopped by their OpenROAD process, not by their
make.

The ECO was not started again. With ``flow/scripts/post_cts.tcl`` changed (see
``runs/run19-release.rst``), make now builds the top again from its tree stage, so run 19's
routed layout is no longer what make builds, and its ECO and sign-off would describe a layout
that the release cannot have. Run 19 stands as a routed top: 0 router violations, setup +9.2 ps
at SS and hold -22.5 ps at FF in the flow's extraction, 633 endpoints under 8 ps, and a
post-route ECO list (129 endpoints after the swaps) well within what the ECO takes.
