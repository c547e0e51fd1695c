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
