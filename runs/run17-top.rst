Run 17: the top's hold at global route, and the clock wires that the tree stage estimates short
===============================================================================================

Run 16's routed top missed hold by 32 ps at FF on 1,791 endpoints (runs/run16-top.rst), behind
clock nets that the tree stage estimates short, while its global route predicted the routed
hold. Run 17 starts from run 16's tree stage (same placement and tree) and tries the fix in the
flow, each attempt judged at global route. Every stage ran with 12 threads through
``make top-finish``.

Attempt 1: hold repair at global route, placer on the whole design
------------------------------------------------------------------

Commit 4b7717e added hold repair to ``flow/scripts/post_grt_top.tcl``, after the setup repair
(now to 10 ps, since run 16's routed top lost 9.5 ps against the global route's estimate on one
input path) and before a second design repair. As in the stock global-route stage the repair
runs outside a user-started incremental route; the placer's moves are then rerouted
incrementally.

::

    worst slack min -28.0
    [INFO RSZ-0046] Found 2362 endpoints with hold violations.
    final |      12 |     201 |            0 |    +0.2% |  10.002 |   0.000 | u_req_in/spill[302]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 201 hold buffers.
    post_grt_top: hold repair took 2016 s
    total displacement      14460.3 u
    max displacement           26.4 u
    original HPWL          504678.3 u
    legalized HPWL         517309.4 u

The repair reached its 10 ps margin in 2,016 s. The placer, run on the whole design after it,
moved cells by 14,460 um in all (the placer after the setup repair had moved 62 um) and raised
the wire length by 2.5%. The incremental global route after it was still removing overflow
25 minutes later and had taken the non-default rule off ``clknet_0_u_req_in/spill_clk_clone4``
(GRT-0273). It was stopped.

Attempt 2: the same, with unchanged cells locked
------------------------------------------------

Commit 8c15a81 locks every cell whose master is unchanged around each legalization of the
stage, as the routed ECO does.

::

    post_grt_top: 72 cells added or resized, 56610 locked
    [INFO RSZ-0046] Found 2359 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 200 hold buffers.
    post_grt_top: hold repair took 1698 s
    post_grt_top: 2407 cells added or resized, 56682 locked
    total displacement       7210.9 u
    original HPWL          504653.8 u
    legalized HPWL         515966.4 u

After the setup and design repair 72 cells were new or resized, and their legalization moved
nothing else. After the hold repair 2,407 cells were new or of another master, although
RSZ-0032 reports 200 hold buffers and 12 resized cells; the repair's per-iteration buffer column
ran up to 808 and started again twice, so the message counts only part of what the repair
inserted. Those 2,407 cells, legalized alone, moved 7,211 um in all and raised the wire length
by 2.2%. The incremental global route after it ran for 41 minutes, took the non-default rule
off ``clknet_0_u_req_in/spill_clk_clone1`` (GRT-0273), and was stopped. A sample of its stack
showed it in ``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``.

About 2,400 delay cells are what hold at global route costs on this tree, and they stand where
the band is fullest: the u_req_in spill registers and the u_promote recent-entry keys by the
west strip. The global route, which needed 7 extra iterations to clear its overflow before
them, does not absorb them there. Repairing hold this late treats the symptom; the cause is
the clock estimate of the tree stage.

The clock estimate, measured
----------------------------

A probe on run 16's globally routed database read, for each of the 2,318 clock nets, the wire
delay from driver output to the latest load at SS, once with the tree stage's placement
estimate (clock wires at M5's resistance, ``flow/scripts/wire_rc.tcl``) and once with the
global route's parasitics:

==================  =====  =========================  ===============  ==============
net length (HPWL)   nets   median ratio, route/est.   mean difference  max difference
==================  =====  =========================  ===============  ==============
under 10 um         318    1.50                       0.5 ps           2.9 ps
10 to 20 um         820    1.78                       0.7 ps           3.8 ps
20 to 40 um         122    1.28                       0.9 ps           9.8 ps
40 to 80 um         44     1.19                       1.7 ps           10.6 ps
80 to 200 um        8      1.43                       12.7 ps          36.4 ps
==================  =====  =========================  ===============  ==============

The eight nets of the tree's fourth level run from buffers at x = 150 to 163 um, the die's
middle, to leaf buffers up to 140 um west or east. The worst, ``clknet_4_4__leaf_core_clk``
(148.7 um, eight loads), reads 56.0 ps estimated and 92.4 ps at global route; its guides lie
mostly on M4 (the stored guides sum 155 um on M4, 71 on M5, 25 on M6). The next are
``clknet_4_5__leaf`` (+23.3 ps) and ``clknet_4_3__leaf`` (+19.9 ps).

Attempt 3: the tree stage's repair on the global route's clock delays
--------------------------------------------------------------------

Commit aeb46a7 sets the clock wire resistance to 1.5 times M5's in
``flow/scripts/post_cts_top.tcl``, after the tree is built and before the stage's balance and
repair, so that the tree stage repairs hold against clock arrivals near those that global route
will see. The tree itself is unchanged. The hold repair at global route stays, for what is
left.

::

    clock_balance: core_clk, slow, before        11329 sinks, min  655.2 mean  742.9 max  793.9 ps
    [INFO RSZ-0046] Found 9107 endpoints with hold violations.
    4_1_cts                         1684           1667 6ea8982f648113d290ca

With the clock wires read at 1.5 times M5's resistance, the tree stage's core_clk leaves spread
from 655.2 to 793.9 ps at SS (run 16's estimate: 633.7 to 760.9 ps), 9,107 endpoints were within
the 10 ps hold margin (8,022 in run 16), and ``scripts/check_targets.sh --only cells`` counts
9,764 hold buffers, 6.81% of the top's cell area (run 16: 8,718, 6.12%). The stage took 1,684 s.

Global route did not clear its overflow in 60 iterations (run 16: 7). The congestion reports
written every five iterations show 35 units of overflow at iteration 5, falling to 2 units in two
gcells at iteration 55, all at x = 5 to 8 um beside the west edge's request pins (the nets there
are ``req_wdata`` bits, u_req_in's own nets and ``clknet_0_u_req_in/spill_clk_clone5``). The
router then took the non-default rule off that clock net (GRT-0273) and began a second round;
it was stopped in that round's sixth iteration, so whether it would have cleared is not known.

Where the hold cells stand
--------------------------

A probe counted the HB1xp67 cells by position and followed each west cell's chain back to its
driver:

============================  ==============  ==========================  ==================
database                      x = 0 to 20 um  west of 25 um               of those, on a
                                                                          chain from an input
============================  ==============  ==========================  ==================
run 16, global route          2,346           2,514                       1,465
run 17, attempt 3, tree       2,785           3,083                       1,680
============================  ==============  ==========================  ==================

Hold repair puts its delay cells at the driver, and the drivers of the request inputs are the
west edge's pins, so the chains stand in the pin field that global route cannot clear. The
request inputs are timed against core_clk's mean arrival (the constraints' ``at_mean_arrival``),
and the u_req_in registers that capture them sit behind clock gates at the late west end of the
tree. ``flow/scripts/pre_cts.tcl`` puts registers that capture input ports on a branch of their
own, but only ungated ones: on the top it found 3 for core_clk, so the gated capture registers
keep the late arrival and every request bit into them needs delay cells.

Attempt 4: hold cells onto their endpoints
------------------------------------------

The slice's tree stage has moved each chain of hold cells onto its endpoint since run 12
(``KVC_HOLD_CELL_REACH``), and legalized with short reaches first (``KVC_LEGALIZE_REACH``).
Commit 3911539 gives the top the same settings, so that the chains of the request
inputs stand by their registers, spread over u_req_in, instead of in the pin field; the tree
stage then repairs hold once more for what the shorter wires no longer delay.

::

    post_cts: 928 hold cells moved onto their endpoints
    [INFO RSZ-0046] Found 440 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 195 hold buffers.
    post_cts: no legal place within 10 by 3 um (DPL-0036)
    4_1_cts                         1679           1679 d5d47a8a743e43715803

The tree stage moved 928 hold cells (those more than 5 um from their endpoint), repaired 440
endpoints again, and legalized at the second reach (8 by 40 um). It took 1,679 s. The chains
moved little in x, because their endpoints stand in the same strip: the probe then counted
2,875 HB1xp67 cells at x = 0 to 20 um and 3,207 west of 25 um, 1,804 of them on chains from an
input port. The request-capturing registers themselves are in that strip.

The tree is run 16's: ``scripts/check_targets.sh --only clocks`` on attempt 4's tree-stage
database (its own estimate, at M5's resistance) reads the top's core_clk flip-flops from 672.2 to
760.9 ps at SS, as in run 16, and skew 123.8 ps with the slices estimated from placement. One
consequence is to be checked on the routed top: the root-mode balance brought axil_aclk's mean to
core_clk's on the calibrated estimate (751.7 against 742.9 ps), so at M5's resistance axil_aclk
now reads 781.5 ps against core_clk's 724.3 ps.

Global route cleared its overflow after 25 iterations this time, with 706,068 um of wire
(run 16: 7 iterations, 688,302 um). The repair after it read:

::

    [INFO RSZ-0094] Found 80 endpoints with setup violations.
        0* | ... |  -80.363 | ... | u_req_in/head_row_index\[24\]$_DFF_P_/D
    final | 71 removed | 34 resized | 4 inserted | ... |   10.398 | ... | 0 |
    post_grt_top: 258 cells added or resized, 58203 locked
    worst slack min -39.6
    [INFO RSZ-0046] Found 902 endpoints with hold violations.
    final |       6 |     113 |            0 |    +0.1% |  10.033 |   0.000 | u_sketch/g_bank[6].u_regfile/u_macro/wdata_in[42]
    post_grt_top: hold repair took 547 s
    post_grt_top: 940 cells added or resized, 58461 locked
    total displacement       1934.3 u
    delta HPWL                    1 %

Setup at global route started at -80.4 ps on the u_req_in head registers, whose request inputs
now run from the pins to hold chains by the registers; the repair met its 10 ps margin by
removing 71 buffers (hold cells among them), resizing 34 cells and adding 4. Hold read -39.6 ps
with 902 endpoints within the 10 ps margin (attempt 2: -28.0 ps and 2,359), and the repair
reached the margin in 547 s with 940 cells new or resized, which legalized with 1,934 um of
movement in all and 1% more wire length.

The incremental global route after that repair (the resizer's 940 cells, their nets and those of
the cells they displaced) was still in FastRouteCore::mazeRouteMSMD under
``GlobalRouter::endIncremental`` 10 minutes later, as in attempt 2; see the end of this record
for where it stood when the session landed.

Stages
------

=============================  =========  ==========================================================
stage                          time (s)   result
=============================  =========  ==========================================================
attempt 1, global route        stopped    hold repair 2,016 s; placer moved 14,460 um; incremental
                                          route unsettled after 25 min
attempt 2, global route        stopped    hold repair 1,698 s; 2,407 cells new or resized, 7,211 um
                                          moved; incremental route unsettled after 41 min
attempt 3, tree stage          1,684      9,107 endpoints within 10 ps; 9,764 hold buffers (6.81%)
attempt 3, global route        stopped    2 units of overflow after 60 iterations, second round
attempt 4, tree stage          1,679      928 chains moved onto their endpoints, 440 endpoints
                                          repaired again
attempt 4, global route        see below  no overflow after 25 iterations, 706,068 um; repair to
                                          10 ps of setup (80 endpoints) and hold (902 endpoints)
=============================  =========  ==========================================================

What the next run changes
-------------------------

The west strip holds the registers that capture the request inputs, their hold cells, and the
request pins. Two things put hold cells there, and both are in the tree:

* The capture registers are gated (``u_req_in`` spill and head clock-gate copies), so
  ``flow/scripts/pre_cts.tcl``, which moves only ungated capture registers onto the port branch,
  leaves them where the builder put them: behind the long fourth-level nets, at the late end of
  the tree. Timed against core_clk's mean arrival, every request bit into them takes delay
  cells. Their gates can take their clock from a level above those nets, with a balance chain
  to bring them to the mean rather than past it, so that the input hold needs no delay cells
  and sign-off's port window (5% of the period from the mean) still holds.
* The fourth-level nets themselves run 61 to 149 um from the die's middle. Buffers at their
  clusters, or a repeater on each, would shorten the wire whose delay the estimate misses.

Each is judged at global route by the count of hold cells west of 25 um and the overflow.

Where attempt 4 stood at landing
--------------------------------

The incremental global route after attempt 4's hold repair ran for 48 minutes and was still in
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental`` (stack samples at 10 and
48 minutes); it was stopped so that the session could land with no run going. So a repair at
global route of 940 cells did not settle either, while the same stage had taken 258 cells
(setup and design repair) in seconds. The global route's database of attempt 4 was not written;
the tree stage's is kept in the build folder (``cts.stamp`` of commit 3911539). The hold repair
stays in ``flow/scripts/post_grt_top.tcl`` for the few endpoints that the next tree should leave;
with the gated request-capture registers clocked at the mean, the count of endpoints there is
expected to fall from 902, and that is the first figure to read in the next run.
