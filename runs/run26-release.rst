Run 26, release run 5: the machine replaced again, and the ECO reroute's nine passes explained
=============================================================================================

The machine that ran run 25 was replaced between sessions, and ``/var/cache`` held none of its
build folders: run 25's routed top, and the slice's revision B that was in its reroute, are
gone. Every stage started again from an empty build folder on a fresh clone of ee879a6
(``/var/cache/kvc/release26/main``), at the pinned thread counts: eight at the slice, twelve at
the top, four for revision B. Figures name the parasitics they were read with: the flow's
extraction, or sign-off's.

How it ran
----------

* 22:27 UTC on 2026-12-27: ``make handoff-views-slice``, then the slice's whole sign-off, its
  revision B and revision B's sign-off, in one script.
* 22:38: the top from the globally routed slice's views (``make KVC_SLICE_VIEWS_FROM=grt
  top-route``, then ``top-views`` once the routed slice's views stood), as in run 25.
* 00:45: probes on a copy of the routed slice (below) found why every ECO reroute took seven to
  nine passes. The fix for the top's ECO (commit 6361834) was pulled into the clone before the
  top's ECO began; the slice's stages, which had run, keep their scripts and layout.
* 02:01: the last ECO round's change (commit 4eda46d, below) was tried on a scratch copy of the
  routed top and pulled into the clone before that round began.
* A third script waits for the top's views, then runs the top's whole sign-off with the own
  checks beside it, and after that the top's revision B and its sign-off.

The slice
---------

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              37
floorplan              66
placement              201
clock tree             97        ``4_1_cts.odb`` 9f6d328fb6 (MD5), as in runs 20, 21 and 25
global route           219
views (global route)   47
detailed route         3,171     10,791, 1,826, 1,462, 37, 6, 6, 0 violations, as in runs 20,
                                 21 and 25
ECO                    3,947     54 cells to a slower threshold voltage, a BUFx4 in front of
                                 each of the two transition drivers; 29 nets rerouted in nine
                                 passes (1,117, 954, 924, 21, 14, 13, 13, 2, 0), as in run 25
finish                 127
views                  66
=====================  ========  ===============================================================

The stages ran faster than in run 25 (detailed route 3,171 s against 6,581 s), with the top
in its placement and tree stage beside them instead of its detailed route.

The slice's whole sign-off, ``signoff run signoff/kvc_slice.toml --record --out
build/signoff/kvc_slice -j 4`` (1,296 s, 00:39 to 01:01): **SIGNOFF PASS**, 27 passed; its
figures in ``runs/signoff.csv`` unchanged (setup +0.0438 ns in func at SS, hold +0.0063 ns at
FF). The layout is run 21's for the fourth time.

The slice's revision B
----------------------

``make KVC_REVA_STAGES=0 slice-revb-views`` in the clone, four threads, on revision A's routed
slice and sign-off parasitics: the ECO stage took 4,682 s with run 21's figures (504 cells added,
12 resized, 8 moved, 0.37% of cell area, 916 nets rerouted to 0 in seven passes: 4,462, 783,
739, 57, 16, 12, 0), finish 125 s and views 70 s. Its whole sign-off (``signoff run
signoff/kvc_slice_revb.toml --record --out build/signoff/kvc_slice_revb -j 4``, 1,526 s, 02:22 to
02:48): **SIGNOFF PASS**, 28 passed; setup +0.0320 ns, hold +0.0022 ns, 0.037% of cells moved;
its figures in ``runs/signoff.csv`` unchanged.


Why every ECO reroute took seven to nine passes
-----------------------------------------------

Each pass of the router covers the whole die, whatever the change: the slice's ECO reroute of
29 nets took 11.6 minutes for its first pass, longer than the first pass of the slice's whole
detailed route. The first pass found 1,117 markers for those 29 nets (the top's in run 24,
3,404 for 238), and the router needed two more passes before they fell.

Probes on a copy of the routed slice (``5_3_fillcell.odb``), each a detailed route of one pass
at four threads beside the top's detailed route (``openroad``, a scratch script outside the
repository):

=============================================  ===========  ======================================
probe                                          markers      note
=============================================  ===========  ======================================
the 25 nets split on a pin destroyed, fill     1,092        M1 440 and M2 482 Metal Spacing, as
out (the ECO's reroute without its new cells)               in the ECO
no net changed, fill out                       921          19 minutes; all Metal Spacing, on M1
                                                            (440) and M2 (479)
no net changed, fill out, non-default rules    0            6 minutes
taken off the 250 nets that had one
=============================================  ===========  ======================================

Of the 921 markers, the signal nets named were clock nets: the tree's ``clknet_*`` and
``slot_clk`` copies, the balance nets and ``delaynet_*_core_clk``, next to VDD and VSS on M1 and
M2. The tree stage gives the clock nets a non-default rule (double spacing). The router met it
while it laid those wires and the route ended with no violation, but read back from the
database the same wires break it, and every ECO reroute laid those clock nets again over its
third and later passes. Sign-off's ``routing`` check holds such nets to the LEF's spacing, not
to the rule's (its note on the slice's run).

``flow/scripts/eco_clock_rules.tcl`` takes the rules off all nets after ``global_route
-start_incremental`` in the top's ECO edit and its last ECO round (commit 6361834). The wires
stay as routed. The slice's ECO and revision B's ECO (``eco/revb.tcl``) keep their scripts, so
the slice's signed-off layouts repeat; revision B's top ECO, which shares ``eco/revb.tcl``, does
not have the change yet.

The top
-------

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              66
floorplan              102
placement              852
clock tree             1,404
global route           1,235     no overflow, 680,920 um; estimate after the repairs: setup
                                 -26.2 ps at SS, hold -1.4 ps, as in run 25
detailed route         7,866     26,602, 4,843, 3,952, 285, 72, 4, 4, 0 violations; 579,227 um,
                                 638,136 vias
ECO                    1,799     run 24: 7,224 s (below)
=====================  ========  ===============================================================

The global-route estimate, read again in a probe session (``5_1_grt.odb``, a global route of
its own, two threads): setup -20.0 ps at SS on one endpoint, ``u_req_in/head_set[7]`` from the
request key through the hash; the next is +0.0 ps on two clock-gate enables of
``u_promote/u_head_gate``. The worst ``axil_aclk`` path has +312.6 ps.

Routed, in the flow's extraction: setup -60.7 ps at SS, hold -24.3 ps at SS and -3.2 ps at FF
(run 24's layout, from the routed slice's views: -2.4, +4.7 and -0.0 ps).

The post-route ECO (``eco_hold.tcl`` then ``eco_top.tcl``): 31 transition drivers to a faster
threshold voltage, then 57 cells to a slower one for hold in two rounds (fast hold -3.2 ps, slow
hold -24.3 ps left), then 53 cells to a faster one on the paths under 5 ps of setup in four
rounds (SS setup -26.9 to +4.5 ps). The edit put 424 HB1xp67 delay cells in front of 236 hold
endpoints under 4 ps, 10 transition buffers halfway to far loads (one of them on the clock net
from ``clkbuf_leaf_137_core_clk`` to ``u_slice_sw/core_clk``, 79.1 um) and resized one output
driver. With the clock nets' rules off (629 nets), 811 nets were rerouted (133 of them split on
a pin) in four passes: 746, 62, 65, 0 violations, 15.7 minutes for the router. Run 24's ECO
rerouted 238 nets in nine passes (3,404 violations in the first). The stage took 1,799 s,
against 7,224 s in run 24.

The last ECO round
------------------

Flat timing of the ECO's extraction with the routed slice's netlist and SPEF (the round's list
step): setup +0.002 ns at SS in func (``req_key[108]`` to ``u_req_in/head_set[7]``), +5.319 ns
in shift; hold -0.003 ns at SS and -0.005 ns at FF in func (19 and 116 endpoints under 2 ps),
+0.009 and +0.004 ns in shift. The top's own timing of the same extraction: setup +4.3 ps at
SS, hold -0.0 ps at SS and -0.5 ps at FF; 51 endpoints under 2 ps, and flat timing's lists
gave 84 pins more. Three transition drivers within 1% of the limit took a faster threshold
voltage (``hold22988``, ``hold30473``, ``place17559``), none a larger size.

The edit swapped the four slices to the routed slice's abstract (28 nets with wires under its
larger obstruction), removed the old master, put one HB1xp67 in front of each of the 135 listed
pins and rerouted 325 nets (27 split on a pin) in six passes: 994, 48, 18, 4, 4, 0 violations,
14 minutes for the router. The stage took 1,696 s (run 23's round: 7,284 s for 44 nets in five
passes). Finish took 305 s.

Own checks on the top's final database
--------------------------------------

Run beside the top's sign-off, on ``6_final.odb`` and the flow's ``6_final.spef``:

* ``scripts/check_targets.sh``: 11 passed, 2 failed. Hold buffers 6.48% of the top's cell area
  (9,455 cells, 553.4 of 8,540.9 um2: 8,886 from the flow's hold repair, 559 ECO delay cells,
  10 ECO transition buffers), 5.09% with the four slices; SLVT 11.82% of the top's cells
  (6,894 of 58,317), 10.03% with the slices; scan chains 96 of 96 stitched, 355 to 368
  flip-flops (1.037). Failed: ``core_clk`` skew over the top's flip-flops and the slices'
  flip-flops at their own insertion, 133.9 ps at SS and 68.4 ps at FF against 50 ps (run 23:
  171.0 and 76.4 ps), between ``u_slice_nw/u_wbuf`` slot registers and ``g_return[0]``. The
  top's own ``core_clk`` flip-flops arrive from 694.3 to 777.4 ps at SS (mean 732.4 ps), the
  slices' clock pins at 339.0 to 366.9 ps; ``axil_aclk`` skew 6.9 ps at SS.
* ``scripts/check_floorplan.sh``: 25 of 25 (channels 5.022 um).
* ``scripts/scan_shift.sh``: 96 of 96 chains shift, 0 faults, 34,887 scan flip-flops and one
  lock-up latch through the four slices' netlists (274 s).

The top's whole sign-off
------------------------

``signoff run signoff/kvc_top.toml --record --out build/signoff/kvc_top -j 12`` on the final
database, with the clone's ``signoff/pending`` without the rows ``kvc_top:rtl``, ``macros`` and
``electrical`` (02:56 to 03:23, 1,594 s): **SIGNOFF FAIL**, 27 passed, failed ``clocks``; ``lock``,
``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable. Excerpt:
``runs/excerpts/kvc_top_signoff_run26.txt``.

=================================  ==========================================================
item                               figure
=================================  ==========================================================
setup                              +0.0018 ns at SS in func (``req_key[108]`` to
                                   ``u_req_in/head_set[7]``), +0.204 ns at TT, +0.305 ns at
                                   FF; +4.537 ns at SS in shift
hold                               +0.0024 ns at SS (``u_slice_se/sres_value[219]`` to
                                   ``g_return[3].value[219]``), +0.0076 ns at TT, +0.0053 ns
                                   at FF
``rtl``, ``macros``                pass (7 of 7, 11 of 11): the register arrays kept as
                                   registers, and the routed slice's abstract alone in the
                                   database
``electrical``                     pass: no pin over 0.15 ns, worst 0.1485 ns at SS
                                   (``g_return[3].u_gate/u_icg_clone8/SE``)
``clocks``                         fail: clock-pin slew at TT 76.506 ps against 60 ps at
                                   ``u_core_reset/stage[0]``, 3 of 11,384 pins, in func and
                                   shift; port skew 33.6 ps at SS against 55.6 ps passes
``drc``, ``lvs``, ``routing``      pass (deck on 174 of 868 windows, 0 markers in the judged
                                   rules)
``ir``                             1.54% on VDD, 1.65% on VSS (at most 2%)
power, workload                    271.3 mW
cells                              39,712 synthesized; 37,062 counted by ``size``; cell area
                                   8,540.9 um2; 579,738 um of wire
=================================  ==========================================================

The three pins are the loads of one tree net, ``clknet_1_0_0_kvc_port_core_clk``:
``u_core_reset/stage[0]`` and ``stage[1]`` and ``u_req_in/req_ready``, at x 13 to 27 um, driven
by a BUFx12_ASAP7_75t_L at x 86 um. The net is the same in the routed database before the ECO
(``5_3_fillcell.odb``), so the tree stage left it so. A probe session on the final database with
the flow's SPEF read 82.2, 81.4 and 81.1 ps there (the slew reported is the larger of the two
corners) and no other register clock pin over 55 ps. No stage of the flow reads clock-pin slew
against the 60 ps limit at TT: the ECOs read transition against the SDC's 150 ps.

``runs/signoff.csv`` takes the run's 15 top figures in place of run 23's: setup +0.001762 ns,
hold +0.002399 ns, 39,712 cells, 271.337 mW, 8,540.93 um2, 579,738 um.

Flat timing on the final databases (``scripts/flat_timing.sh``, after the sign-off): **PASS**,
setup +0.004 ns at SS in func and +5.319 ns in shift; hold +0.006 ns at SS and +0.002 ns at FF
in func, +0.009 and +0.004 ns in shift.

The top's revision B
--------------------

``make KVC_REVA_STAGES=0 top-revb-views`` started at 03:27 on the final top, with the slice's
revision B. Its ECO (``eco/revb.tcl``, twelve threads) read flat timing's differences at 85
endpoints, put in 85 delay cells and ended with slow setup +20.0 ps and hold +6.0 ps at both
corners in its own timing, one pin over the transition limit; 1,103 cells added, 196 resized,
148 moved, 0.17% of cell area, and listed 2,401 nets to reroute. The stage then stopped at the
end of the incremental global route with GRT-0116 (congestion left), at 03:37; ``eco/revb.tcl``
asks for no congestion report there. A scratch run of the same ECO with a report file given
to ``global_route -end_incremental`` (03:40 to 03:49, twelve threads) stopped at the same point
with the same error and wrote no report, so where the congestion lies was not read. The top's
ECO (811 nets) and last round (325 nets) passed the same step. No revision B of the top exists,
and its sign-off did not run.

Changes after the run
---------------------

* cff12f5: the abstract swap moves into ``flow/scripts/slice_abstract.tcl`` and the ECO's edit
  calls it, so that the ECO's reroute takes the 28 blocked nets and the last round, with no
  delay cell or resize, reroutes nothing. Tried in the scratch runs of the last round only; the
  ECO's edit with it has not run.
* b764450: revision B at the top takes the clock nets' rules off before its reroute. Not run.

What is left
------------

* ``kvc_top:clocks``: the three clock pins over 60 ps at TT. The ECO does not read them; a
  clock-pin limit at SS (the probe's 55 ps singles out exactly these three) and a buffer near
  the three registers is the next change, then the top's ECO, last round, finish and sign-off
  again.
* The top's revision B: its ECO stops with GRT-0116 in the incremental global route (2,401
  nets); then its sign-off and revision B's own checks at the top.
* The top's ``core_clk`` skew (133.9 ps at SS against 50), the slice's skew (44.2 ps against 40)
  and the slice's strip density, as listed in ``signoff/pending``.
* The hand-off and the last ``make signoff`` over one build folder.
