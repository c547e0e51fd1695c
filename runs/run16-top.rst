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
detailed route            (running)
========================= ========= ===========================================================

The placement, the tree and the global route repeat the scratch build of run 15 that judged
this floorplan (same inputs and seed; the placed databases are identical byte for byte).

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
