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
