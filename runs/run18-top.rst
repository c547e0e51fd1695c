Run 18: the top's tree built on the clock-wire estimate that global route shows
==============================================================================

Run 17 (runs/run17-top.rst) left the top's hold at global route: every repair there large enough
to close it (940 to about 2,400 cells) was followed by an incremental global route that did not
settle, and about 1,800 of the tree stage's delay cells stood within 25 um of the request pins.
Run 18 first tries a different route after the repair, then moves the fix into the tree. Every
flow stage ran with 12 threads; the probes ran in scratch folders with 2 or 4 threads.

Attempt 1: repairs first, then the whole design routed again
------------------------------------------------------------

A trial edit of ``flow/scripts/post_grt_top.tcl`` (not kept; run 17's version stands) made all
three repairs at global route (design, setup to 10 ps, hold to 10 ps), legalized only the cells
that they added or resized, and then called ``global_route`` on the whole design a second time
in the same session, in place of the incremental routes. It ran on attempt 4's tree stage.

::

    [INFO GRT-0018] Total wirelength: 706068 um          (first route, no overflow, 8 min 38 s)
    worst slack min -23.4
    [INFO RSZ-0046] Found 883 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 153 hold buffers.
    post_grt_top: hold repair took 620 s
    post_grt_top: 1176 cells added or resized, 58229 locked
    total displacement       2398.9 u
    Total          3260140       1147861           35.21%             3 /  1 / 10
    [INFO GRT-0018] Total wirelength: 775611 um          (second route, 60 iterations)
    [ERROR GRT-0116] Global routing finished with congestion.

The second route ended after its 60 iterations with 10 units of overflow (M2 3, M4 4, M6 2,
M7 1), eight of the nine cells at x = 2.3 to 15.4 um and y = 161 to 169 um, beside the request
pins, and with 9.8% more wire than the first route (775,611 um against 706,068 um) for about
1,000 more nets. The stage failed after 57 minutes. A probe that called ``global_route`` twice
on the same tree stage in one session took 426 s for the first call and 129 s for the second,
so the second call does not start from a clean state in this version of the tool; whether the
extra wire comes from the new cells or from that state was not settled. The edit was dropped.

What all of run 17's and this attempt's repairs had in common is where the delay cells go: by
the request pins, where global route has the least room. The cause is in the tree.

Probe: arrivals at global route on three trees
----------------------------------------------

Each tree stage's database after the tree and its balancing, before any repair
(``4_1_cts_balanced.odb``), was routed globally (4 threads, the stage's layer settings) and timed
with global-route parasitics. Register clock arrivals, slow corner, over the top's 11,464
register clock pins; the 952 ``u_req_in`` head and spill registers are the ones that capture the
request inputs, whose hold is timed against the mean arrival (sign-off's port budgets).

.. list-table::
   :header-rows: 1

   * - tree
     - all registers: min / mean / max (ps)
     - request-capturing registers: min / mean / max (ps)
     - their mean against all
   * - E: run 17 attempt 4 (tree on M5's estimate)
     - 698.3 / 753.7 / 841.4
     - 735.1 / 784.8 / 841.4
     - +31.1 ps
   * - A: tree built on clock wires at 1.5 times M5's resistance
     - 708.3 / 769.3 / 806.7
     - 729.2 / 765.3 / 805.7
     - -4.0 ps
   * - B: as A, the 30 ``u_req_in`` clock gates of those registers moved onto the port branch
     - 675.9 / 755.8 / 802.0
     - 675.9 / 681.0 / 766.1
     - -74.8 ps

The tree builder places and balances its buffers on the wire estimate that it is given, and
global route times the top's clock wires at 1.2 to 1.8 times M5's (run 17's probe). Given the
calibrated estimate from the start (A), it buffered the long west and east nets more and the
spread at global route fell from 143 ps to 98 ps, with the request-capturing registers at the
mean. The port branch (B) overshoots: its registers came 75 ps early, outside sign-off's port
window of 55 ps, and it was dropped. A fourth probe routed attempt 4's tree with the clock nets
on M6 and M7 only; global route stopped with GRT-0229 (an M6 to M7 edge at 4,200 against 3,400).

The tree stage of A (probe, 2 threads) reads, in the stage's own estimate:

::

    clock_balance: core_clk, slow, after         11329 sinks, min  660.0 mean  751.3 max  776.9 ps
    [INFO RSZ-0046] Found 7699 endpoints with hold violations.

against attempt 4's ``min 655.2 mean 742.9 max 793.9 ps`` and 9,107 endpoints.

Attempt 2: the tree built on the calibrated estimate
----------------------------------------------------

``flow/scripts/pre_cts_top.tcl`` now sets the clock-wire estimate to 1.5 times M5's resistance
before the tree is built; ``flow/scripts/post_cts_top.tcl`` keeps the same for the repair.
Commit b745587 made the change and commit 5ce4172 split the global-route stage: the stage's hook
(``flow/scripts/post_grt_top.tcl``) repairs design and setup (with run 17's incremental route
after them, which settles), then hold to 10 ps and transition, legalizes what those two added or
resized and leaves the routes stale; ``flow/scripts/global_route_again_top.tcl`` then routes the
whole design in a process of its own, with pin access again and the stage's own layers,
capacities and 60 iterations, and writes the stage's database only when no overflow is left.

Tree stage (2,226 s; the same figures as probe A's, which ran on 2 threads):

::

    clock_balance: core_clk, slow, after         11329 sinks, min  660.0 mean  751.3 max  776.9 ps
    [INFO RSZ-0046] Found 7699 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6695 hold buffers.
    post_cts: 1132 hold cells moved onto their endpoints
    [INFO RSZ-0046] Found 137 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 136 hold buffers.

Probe A's tree stage, routed globally without any repair there, missed hold on 829 endpoints
(worst -28.2 ps): 41 from request ports into ``u_req_in`` (run 17's cause, now small), 493 from
registers into ``u_sketch`` (the register files' data pins), 244 into ``u_promote``, 25 into
``u_req_in`` from registers, 19 into the top's own registers, 7 into ``u_axil`` and ``u_merge``.
After the tree stage's repair the registers read 719.8 to 840.8 ps at global route (mean 771.6),
and the request-capturing ones 739.7 to 828.5 ps (mean 775.3, 3.7 ps after the mean); attempt 4
of run 17 read 712.8 to 835.2 ps, with those registers 31.5 ps after the mean.

Global-route stage:

::

    [INFO GRT-0018] Total wirelength: 699816 um          (first route, 2 min 10 s)
    [INFO RSZ-0094] Found 34 endpoints with setup violations.
    final |       6 |       9 |        1 |      0 |     0 |    -0.0% |   12.084 | ...
    post_grt_top: 106 cells added or resized, 58600 locked
    worst slack min -26.7
    [INFO RSZ-0046] Found 1252 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 446 hold buffers.
    post_grt_top: hold repair took 1133 s
    post_grt_top: 1175 cells added or resized, 58704 locked
    total displacement       1219.2 u
    max displacement           17.3 u

The whole-design route in its own process (``5_1_grt_again.log``), after pin access again:

::

    Total          3260139       1031577           31.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 704402 um
    global_route_again_top: global route took 282 s
    worst slack max -36.1
    worst slack min -42.0
    tns max -62.2

The stage took 2,692 s and ended without overflow, with 0.2% less wire than its first route
(704,402 um against 699,816 um before the 1,175 cells). The new route reads hold at -42.0 ps
although the hook's repair had reached its 10 ps margin on the hook's own routes, and setup at
-36.1 ps (TNS -62.2 ps). So the clock arrivals at the top depend on how a few clock nets happen
to be routed; the next section finds which.

Clock nets 130 um long
----------------------

The new route's transition report lists 123 pins over the 150 ps limit at SS; 20 are clock
pins: ``clkbuf_leaf_10_core_clk/A`` to ``clkbuf_leaf_20_core_clk/A`` at 300 to 314 ps, two
``clock_balance.tcl`` delay buffers (``delaybuf_54_core_clk``, ``delaybuf_55_core_clk``) at 223
and 226 ps, and seven more leaf buffers at 162 to 170 ps. Run 16's routed top, timed with the
flow's extraction in its ECO (``5_4_eco_hold_swap.log``), had the same leaf buffers at 257 to 267
ps, so this has stood since run 16's floorplan and was never signed off.

A probe listed the clock nets over 50 um (half-perimeter) in the tree stage's database. The
longest are the last level of the tree that the builder makes for the root's macro-like sinks
(the slices and the 275 clock-gate copies, clustered by two):

::

    clknet_4_4__leaf_core_clk  hpwl 148.7 loads 8 driver clkbuf_4_4__f_core_clk at 151.0 160.0 x  10.9-151.0
    clknet_4_5__leaf_core_clk  hpwl 133.9 loads 6 driver clkbuf_4_5__f_core_clk at 153.0 162.1 x  20.9-153.0
    clknet_4_0__leaf_core_clk  hpwl 113.9 loads 8 driver clkbuf_4_0__f_core_clk at 163.8 155.7 x 163.8-233.6
    clknet_4_3__leaf_core_clk  hpwl 106.8 loads 8 driver clkbuf_4_3__f_core_clk at 156.3 162.9 x 156.3-236.4

All of that tree's level buffers stand at the die's middle (x = 151 to 164 um), so the whole
branch, 73 + 16 + 35 + 8 um of the tree's four segments, is the last level's net. The builder's
log for that tree (``CTS-0027`` for net ``core_clk``) sets no distance between buffers, and the
top's ``CTS_ARGS`` gave none. These are the nets that run 17 found 1.2 to 1.8 times slower at
global route than estimated; a single BUFx12 drives each of them.

Why the branch stood in the middle
----------------------------------

The tree stage's positions of that tree's level buffers (run 18, attempt 2):

::

    clkbuf_1_0_0_core_clk   188.0 136.3     clkbuf_2_0_0_core_clk   190.8 166.9
    clkbuf_1_1_0_core_clk   187.4 135.8     clkbuf_2_2_0_core_clk   225.9 132.8
    clkbuf_3_0_0_core_clk   161.2 160.4     clkbuf_4_4__f_core_clk  150.3 159.8
    clkbuf_3_3_0_core_clk   165.2 155.8     clkbuf_4_8__f_core_clk  225.7 110.7

The builder's sink region for that tree is x = 9 to 297 um (``CTS-0024``), and its first level
splits it in two with a segment of 54 units (73 um), so the two level-2 points lie near x = 80 and
x = 226 um in the band. The east one is there (225.9 um); the west one stands at 190.8 um. x = 80
um lies on the register-file row (eight ``fakeregfile_128x64`` from x = 51.1 to 150.0 um, y =
118.9 to 152.5 um), one of the 9 blockages that the builder avoids (``CTS-0201``), and the whole
west half of the tree was moved east along its branch until it cleared the row. Three probes
built the tree again from the same placement (2 threads each) and routed the balanced tree
globally:

.. list-table::
   :header-rows: 1

   * - probe
     - longest clock net (HPWL)
     - clock pins over 150 ps at GR
     - registers at GR: min / mean / max (ps)
     - request-capturing registers: mean against all
   * - A (attempt 2's tree)
     - 148.7 um
     - 20 after the flow's repairs, in the whole-design route (300 to 314 ps)
     - 708.3 / 769.3 / 806.7
     - -4.0 ps
   * - F: A with ``-distance_between_buffers 40``
     - 148.7 um (the same nets)
     - not routed
     - tree stage: 658.2 / 752.2 / 782.6
     -
   * - H: A with ``-macro_clustering_max_diameter 50``
     - 148.7 um (the same nets)
     - not routed
     - tree stage: 660.0 / 751.3 / 776.9
     -
   * - G: A with ``-no_obstruction_aware``
     - 97.0 um
     - 0 (worst 108.4 ps)
     - 726.3 / 764.7 / 795.9
     - +5.3 ps

G is the fix: the top's ``CTS_ARGS`` now carry ``-no_obstruction_aware`` (``flow/kvc_top/backend.mk``).
Its level buffers that fall on a register file are legalized by the tree stage's placer to the
nearest free row. Attempt 3 builds the top from the placement again with it.

Attempt 3: the tree without the obstruction move, to global route
-----------------------------------------------------------------

Commit f67cc74, built from run 16's placement (the same ``3_place.odb``) in a folder of its own,
since attempt 2's detailed route (below) was still running in ``build/``; 12 threads as always.

Tree stage (1,639 s):

::

    clock_balance: core_clk, slow, after         11329 sinks, min  659.5 mean  751.0 max  785.6 ps
    clock_balance: core_clk, fast, after         11329 sinks, min  359.1 mean  404.4 max  424.0 ps
    [INFO RSZ-0046] Found 6747 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5745 hold buffers.
    post_cts: 1031 hold cells moved onto their endpoints
    [INFO RSZ-0046] Found 151 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 147 hold buffers.

Global-route stage (2,186 s):

::

    [INFO GRT-0018] Total wirelength: 687602 um          (first route, 1 min 50 s)
    [INFO RSZ-0094] Found 20 endpoints with setup violations.
    post_grt_top: 67 cells added or resized, 57271 locked
    worst slack min -29.0
    [INFO RSZ-0046] Found 864 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 625 hold buffers.
    post_grt_top: hold repair took 706 s
    post_grt_top: 770 cells added or resized, 57338 locked
    total displacement        530.4 u
    max displacement           10.7 u

    (the whole design routed again, 5_1_grt_again.log)
    Total          3260139       1009328           30.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 688697 um
    global_route_again_top: global route took 103 s
    worst slack max 13.5
    worst slack min -22.8
    tns max 0.0

No overflow, setup met with 13.5 ps to spare, and no clock pin over 150 ps; 66 signal pins over
150 ps (worst 200 ps, on ``u_sketch`` gate inputs). A probe of this database counted 155 hold
endpoints under zero (worst -22.8 ps), none of them from a port: 120 into ``u_promote``, 15 into
``u_merge``, 9 into ``u_sketch``, 8 into the top's own registers and 3 into ``u_axil``. Against
attempt 2 at the same point: 829 endpoints, 41 of them from the request ports (probe on probe
A's tree stage), setup -36.1 ps, 20 clock pins over 150 ps. The top is at global route with no
overflow and timing nearly met; the post-route ECO takes up to 400 hold endpoints and 20
transition drivers (``flow/kvc_top/eco.mk``). Its detailed route is the next session's first
run: it takes about 3 h 15 min on 12 threads, which did not fit this session.

Transition on the final route
-----------------------------

The hook repairs transition on its own routes, which the whole-design route then replaces: on
attempt 3's new route 66 signal pins stood over 150 ps, more than the post-route ECO takes (20
drivers). Commit 5ec97a9 repairs transition once more on the new route, in the same process,
with an incremental route after it, and moves the legalization procs into
``flow/scripts/legalize_changed.tcl``. A test of that tail on attempt 3's database (3 threads)
gave the same figures as the flow's stage run again with it (2,252 s, 12 threads; the hook's
hold repair again 625 buffers and 770 cells, in 677 s):

::

    [INFO GRT-0018] Total wirelength: 688697 um
    global_route_again_top: global route took 133 s
    worst slack max 13.5
    worst slack min -22.8
    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0038] Inserted 30 buffers in 32 nets.
    legalize_changed: 31 cells added or resized, 58107 locked
    worst slack max 13.5
    worst slack min -22.8
    tns max 0.0
    rsp_valid                             150.00  167.21  -17.21 (VIOLATED)
    prm_key[69]                           150.00  165.18  -15.18 (VIOLATED)
    output1302/Y                          150.00  159.51   -9.51 (VIOLATED)
    output1242/Y                          150.00  150.35   -0.35 (VIOLATED)

The incremental route after the 31 cells took under a minute and left no overflow. Four pins
stay over 150 ps at global route, two output ports and the two port buffers that drive them.
This database (``build/kvc_top`` from this session's end; stamps through ``grt.stamp``) is where
the top's detailed route starts.

Attempt 2's detailed route
--------------------------

A watcher started attempt 2's detailed route (``make top-route``, 12 threads) as soon as its
global-route stage passed, before its clock pins over 150 ps were found. It was then kept only
to compare the routed top with the global-route estimate, and was stopped at 20:20 UTC, 2 h 55
min in, in its 7th optimization iteration: 20,552 violations after the first pass, then 5,281,
4,397, 651, 367, 338 and 336. Its results are not used; the next route starts from attempt 3.

Stages
------

.. list-table::
   :header-rows: 1

   * - attempt
     - tree stage: hold endpoints, delay cells
     - global route: overflow, wire
     - hold at global route (after repair)
     - setup at global route
     - clock pins over 150 ps
   * - 1 (run 17 attempt 4's tree, second route in the same process)
     - 9,107, 9,764 (run 17)
     - 10 units after 60 iterations, 775,611 um
     - not timed (stage failed)
     -
     -
   * - 2 (tree on the calibrated estimate)
     - 7,699, 6,695 + 136
     - 0, 704,402 um
     - -42.0 ps
     - -36.1 ps
     - 20 (up to 314 ps)
   * - 3 (as 2, without the obstruction move)
     - 6,747, 5,745 + 147
     - 0, 688,697 um
     - -22.8 ps, 155 endpoints
     - +13.5 ps
     - 0

``scripts/check_targets.sh --only clocks`` on attempt 3's tree stage (the routed slice's database and
SPEF given for the slices; the top's clock wires at the flow's M5 estimate, not the calibrated
one):

::

    FAIL  core_clk skew (slow)   132.9 ps (u_slice_se/u_wbuf/g_slot[6].value[213]$_DFF_P_/CLK to dispatch_row_index[22]$_DFF_P_/CLK) over 11309 flip-flops and 4 slices, budget 50 ps
    FAIL  core_clk skew (fast)   65.0 ps (...) budget 50 ps
    INFO  core_clk insertion delay (slow)    766.3 ps latest, 734.6 mean, 673.7 earliest over 11309 flip-flops
    INFO  axil_aclk insertion delay (slow)   783.8 ps latest, 782.1 mean, 780.0 earliest over 155 flip-flops
    INFO  core_clk at u_slice_sw (slow)      356.1 ps at core_clk, 662.3 to 709.5 ps at its 5876 flip-flops
    INFO  core_clk at u_slice_se (slow)      327.2 ps at core_clk, 633.4 to 680.6 ps at its 5876 flip-flops

The plan's skew budget stays missed (run 17's attempt 4, the same check without the slices'
SPEF: 123.8 ps). At the M5 estimate axil_aclk's mean stands 47.5 ps after core_clk's; the tree
stage balanced the two on the calibrated estimate (751.8 ps against 751.0 ps). Which of the two
the routed top follows is read after detailed routing.
