Run 16: the next top layout, M7 every 2.7 um and the register-file row west of the middle
========================================================================================

Run 16 rebuilds ``kvc_top`` from synthesis with the grid and floorplan of commit 58e65f3 (M7
straps every 2.7 um per net; register-file row from x = 50 um with 8 um channels and abutting
pairs) and the ECO settings of commit 650b3f8, on the routed slice of run 13c (views unchanged).
Every stage ran with 12 threads (``NUM_CORES`` of the top's configuration) through
``make top-finish``. The build of run 15's layout was copied aside before it started.

Stages
------

========================= ========= ===========================================================
stage                     time (s)  result
========================= ========= ===========================================================
synthesis                 175
floorplan                 254       ``scripts/check_floorplan.sh`` on the placed top: every item
                                    passes, register files 8 of 8 west of 152.793 um
placement                 1,079
clock tree, first attempt stopped   hold margin 20 ps (see below)
clock tree                2,077     8,718 hold buffers (margin 10 ps, as run 14)
global route              702       no overflow; 688,302 um; setup +0.1 ps at SS, hold -28.0 ps
                                    (global-route estimate, after repair)
detailed route            11,874    0 violations after 14 iterations (26,147, 5,213, 4,210, 334,
                                    111, 91, 86, 67, 55, 53, 35, 1, 1, 0), 578,833 um; the router
                                    took 3 h 10 min 47 s
========================= ========= ===========================================================

The placed database is identical byte for byte to that of run 15's scratch build, which judged
this floorplan on four threads; the tree stage nearly repeats it (8,718 hold buffers against
8,717), and the global route differs (the scratch build read setup -29 ps and hold -57 ps there).

Hold margin of the tree stage: tried and stopped
------------------------------------------------

Run 15's top ECO spent 3 h 11 min in detailed routing for 290 delay cells, and its list after
the threshold-voltage swaps held 256 endpoints under 4 ps, 104 of them under zero (152 at 0 to
4 ps, 68 at -5 to 0, 23 at -10 to -5, 13 under -10). The first tree stage of run 16 therefore
ran with a hold margin of 20 ps in place of 10. It found 15,127 endpoints within the margin,
against 8,022 at 10 ps, and had inserted 2,866 buffers after 1,420 iterations with the total
still at -24.9 ns. At the rate seen (about 16 ps of the total per buffer) the repair would have
ended near 17,000 hold buffers, about 12% of the top's cell area against the specification's
10%. The stage was stopped and run again at 10 ps; the ECO takes what is left.

Clock skew at the tree stage
----------------------------

``scripts/check_targets.sh --only cells,clocks`` on the tree stage's database (placement
estimate, slice counted at its routed insertion from run 13c's SPEF):

============================== ======================= ============================
figure                         run 16 tree (root mode) scratch, tree mode
============================== ======================= ============================
core_clk skew, SS              128.2 ps                119.4 ps
core_clk skew, FF              72.9 ps                 74.0 ps
top flip-flops, SS             672.2 to 760.9 ps       725.1 to 761.2 ps
slices' flip-flops, SS         632.7 to 692.1 ps       680.0 to 799.4 ps
hold buffers                   8,718 (6.12%)           10,802 (7.53%)
============================== ======================= ============================

Three things make up the skew, read from the per-gate arrivals of the tree stage:

* The tree builder balances the 274 gated groups (cloned gates of 29 to 32 flip-flops) only
  coarsely. Each group is within 2 ps, but the groups' means run from 672.9 ps
  (``u_promote/g_store[4]`` gate copy 2) to 760.4 ps (``u_promote/g_recent[3]``) at SS.
* A slice's own flip-flops spread 47 ps at SS (306.1 to 353.4 ps from its clock pin, run 13c),
  nearly the whole 50 ps budget, so the top's flip-flops have to sit inside the slices' window.
* ``flow/scripts/clock_balance.tcl`` counts a slice at the middle of its slow Liberty's clock
  tree paths (281.0 to 336.6 ps, counted as 308.8), while its flip-flops reach 333.3 ps on
  average in the slice's own SPEF: the balance places the slices about 24 ps early.

Chains on the gated branches (``KVC_BALANCE_MODE=tree``, scratch build on the same placement,
3 threads) brought the top's flip-flops within 36 ps, but put ``u_slice_nw``'s pin 67 ps later
than the other three slices' and took 2,084 more hold buffers. Routing widens the spread: on
run 14's layout the routed top's own flip-flops spread 122 ps at SS (659.4 to 781.0 ps, run 15). Carried on to global route (3 threads, 2,126 s), the tree-mode build read setup -45.4 ps and hold
-39.5 ps after repair, against +0.1 and -28.0 ps for run 16's root-mode tree, with 694,514 um of
wire. Neither mode meets 50 ps, and the tree of run 16 is the root-mode tree;
the item stays open (``top_clock_tree``).

IR drop on the new grid, before routing
---------------------------------------

OpenROAD's ``analyze_power_grid`` on run 16's tree-stage database, with the committed feed
points (``signoff/kvc_top.power.toml``, 1,469 on VDD and 1,356 on VSS) and run 15's sign-off
power per instance (0.2696 of 0.2712 W matched), under the same setup as run 15's grid what-if
(runs/run15-top-grid.rst), reads 1.53% on VDD and 1.65% on VSS at worst. This is a what-if by
the flow's own tool; sign-off's ``ir`` has not been run on this layout yet.

The routed top, before the ECO
------------------------------

The ECO stage began on the routed top. Its extraction and analysis (``flow/scripts/eco_hold.tcl``,
the flow's own extraction, both corners) read:

::

    eco_hold: routed and extracted: slow setup -9.4 hold -17.4, fast setup 273.6 hold -32.0 ps
    eco_hold: 2487 endpoints under 8.0 ps, 2487 listed, 0 left
    eco_hold: slew round 3: 9 drivers, 0 swapped to a faster threshold voltage, 31 pins over the limit

Run 14's routed top had listed 509 endpoints at the same step. Of the 2,487, 1,791 are under
zero (127 under -20 ps, 675 at -20 to -10 ps, 558 at -10 to -5 ps, 431 at -5 to 0 ps): 605 on
``u_promote`` recent-entry keys, 511 on register-file write data, 372 on ``u_req_in`` spill
registers, 202 on ``u_promote`` store data. The ECO takes at most 400 endpoints and four
delay cells each, so it cannot close this, and it would have taken about 3.6 hours as in
run 15. It was stopped during its threshold-voltage swaps; the routed database is kept.

Cause: long clock nets that the tree stage estimates short
----------------------------------------------------------

The worst endpoint, ``u_req_in/spill[97]`` D from ``req_wdata[47]`` at FF, has 6.0 ps at the
tree stage and -32.0 ps routed. The data side is 9 ps faster routed; the capture clock is 29 ps
later, and 28 ps of that is one net. ``clknet_4_4__leaf_core_clk`` is driven by
``clkbuf_4_4__f_core_clk`` at the die's middle (x = 150.3 um) and runs to seven leaf buffers at
x = 10.9 to 32.4 um and to ``delaybuf_54_core_clk`` at x = 108.7 um. Through that net and
``delaybuf_54`` the clock takes 54.7 ps in the tree stage's estimate and 82.6 ps routed (88.6 ps
at global route in run 15's scratch build of the same placement). The same nets set the misses at global route: on run 16's own globally routed
database the worst hold is -31.5 ps and 1,936 endpoints are within 5 ps, against -32.0 ps and
2,487 endpoints within 8 ps routed, while the tree stage had repaired every endpoint to 10 ps.
Global route therefore predicts the routed hold, and the tree stage's estimate does not.

The fix for the next run is hold repair at global route, on the global route's parasitics,
ahead of detailed routing (``flow/scripts/post_grt_top.tcl`` repairs setup and slew there today);
run 10 stopped such a repair for its speed. A scratch repair on run 16's globally routed
database (12 threads, ``repair_timing -hold -hold_margin 5 -setup_margin 0``) found 1,936
endpoints within the margin and took the total from -12,375 ps to -3,370 ps in its first 500
iterations (about 7 minutes), then stopped with GRT-0183 (heap underflow during 3D maze
routing) on ``req_wdata[236]`` in the incremental global route. A second attempt repaired on the
stored global route's parasitics without the incremental route: about 1,940 iterations in 411 s to a
worst hold of +5.0 ps and a total of 0 (RSZ-0032 reports 28 hold buffers, 46 cells resized,
+0.2% area). Nets that it changed had no route while it worked (EST-0026 warnings), so their
parasitics were estimates. The full global route that followed was still in its 29th
congestion iteration when this record was written (run 16's own global route needed 9), so
neither its overflow nor the hold it leaves is known, and this repair is not in the flow yet.

Setup and transition, routed
----------------------------

Setup misses at SS on one endpoint, by -9.4 ps: ``req_wdata[203]`` into
``u_req_in/head_wdata[203]`` through five HB1xp67 delay cells from the tree stage's hold repair,
three of which drive 5.6 to 6.7 fF at 133 to 155 ps of transition and take 97 to 121 ps each.
After the swaps 31 pins are still over the transition limit. Their drivers include hold cells
on long wires, a slice output (``u_slice_se/sres_valid``) and the ``rsp_valid`` port net. The
repair at global route has to take these too, with the route's parasitics.
