Run 22: the top's detailed route, and a strip without cells along the band's west edge
======================================================================================

Run 21 left the top (commit aeb30d7, the new sketch-row hash) in detailed routing when its
session ended, and the route stopped with it. The build folders of the release clone
(``/var/cache/kvc/release``) survived on the machine, so this run started from their global
route. Every figure below names the database it was read from; all are the flow's, none is
sign-off's.

How it ran
----------

* 19:37 UTC on 2026-12-26: the release clone pulled to 96217d1, whose changes since aeb30d7
  are documents only, and ``make KVC_SLICE_VIEWS_FROM=grt top-views`` started again. Every
  stage through global route read "unchanged", so the detailed route started from run 21's
  ``5_1_grt.odb`` at the pinned twelve threads.
* 22:15 UTC: after the diagnosis below, commits 06a6e90 and dece9b7 were built in a second
  clone (``/var/cache/kvc/release22``) with its own build folder. The slice's stages and
  sign-off folders were copied there from the release clone, and every slice stage read
  "unchanged". The first try (06a6e90) stopped in detailed placement's check: the strip
  covered the rows' end caps (232 of them, DPL-0033, "placed in rows check failed").
  dece9b7 starts the strip after the end caps.
* The run 21 route went on beside the new layout as a fallback, on one core in its late
  passes, until 23:32 UTC.

Run 21's layout in detailed routing
-----------------------------------

The router repeated run 21's passes exactly (same thread count), then slowed down:

==========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
pass        0       1      2      3      4      5      6      7      8      9      10
==========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
violations  29,213  7,137  5,854  2,017  1,770  1,574  1,503  1,441  1,332  1,280  1,113
minutes     26      29     25     18     9      6      6      7      7      8      9
==========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Passes 11 to 16 left 841, 678, 660, 653, 630 and 626, and pass 17, which rips up more,
3,357. It was stopped there at 23:32 UTC, to leave the memory to the new layout's route
(33 of 47 GB were in use). From the fifth pass on, each pass's
CPU time equalled its elapsed time: one routing worker held the remaining violations, so the
twelve threads did not help. Runs 19 and 20 had reached 167 and 174 violations after their
fourth passes, on the old hash and the old pin split.

Where: the router writes its markers only at the end, so the global route's guides
(``route.guide``) were counted instead, each guide on a layer counting one track in each
0.57 um gcell it covers, against that layer's tracks per gcell. The 5 um squares with the
most gcell-layers over 90% were all at the band's west edge:

=================  =====================================  ===============================
square (um)        gcell-layers over 90%                  layers
=================  =====================================  ===============================
x 0-5, y 155-160   206                                    M2 43, M3 52, M4 47, M5 45, M6 16
x 5-10, y 160-165  205                                    M2 55, M3 61, M4 46, M5 28, M6 14
x 0-5, y 160-165   204                                    M2 42, M3 56, M4 47, M5 38, M6 20
x 0-5, y 115-120   146                                    M2 49, M3 53, M4 40, M5 4
=================  =====================================  ===============================

Elsewhere the worst square had 91, on M2 to M4 only. In the placed database of that route,
the first 10 um of the band between y = 148 and 168 um held 1,721 cells, 956 of them
HB1xp67 hold cells and 144 scan flip-flops of ``u_req_in``, 72% of the squares' area in
cells against 57 to 65% further east, and the west edge there carries 32 to 91 pins per 5 um
on M4 and M6 (``req_key``, ``req_wdata``, ``req_tag``, ``scan_in``). The tree stage moves the
input ports' hold cells onto their registers (``KVC_HOLD_CELL_REACH``), so pins, registers
and hold cells shared those few microns.

The change
----------

``flow/scripts/floorplan_top.tcl`` (commits 06a6e90 and dece9b7) puts a placement blockage
along the band's west edge, ``KVC_WEST_PIN_STRIP`` = 6 um wide, from the rows' end caps to
6 um, over the band's height. The pins stay where ``pins_top.tcl`` puts them.

Judged at global route
----------------------

==================================  ======================  ======================
figure                              run 21 (aeb30d7)        run 22 (dece9b7)
==================================  ======================  ======================
placement                           807 s                   650 s
tree stage                          1,036 s                 698 s
core_clk at SS, tree stage          641.3 to 783.1 ps       640.7 to 796.2 ps
                                    (mean 752.9 ps)         (mean 756.6 ps)
HB1xp67 cells after global route    11,385                  9,918
of them west of x = 50 um           4,111                   3,571
global route                        1,430 s                 1,208 s
overflow                            0                       0
wire after the repairs              693,316 um              679,801 um
setup, stage's estimate             -22.2 ps                -12.8 ps
hold, stage's estimate              -15.5 ps                +1.8 ps
worst square by guides (above)      206                     157 (x 10-15, y 160-165;
                                                            M5 9, M6 1)
==================================  ======================  ======================

All but the clock spread moved the right way (the latest sink is 13 ps later), so the new
layout went on to detailed routing at 23:05 UTC.

Detailed route of the new layout
--------------------------------

0 violations after seven passes, in 7,099 s for the stage (1 h 54 min in the router),
576,855 um of wire:

==========  ======  =====  =====  =====  =====  =====  =====
pass        0       1      2      3      4      5      6
==========  ======  =====  =====  =====  =====  =====  =====
violations  26,964  4,812  3,951  297    92     20     0
minutes     22      32     27     18     7      4      2
==========  ======  =====  =====  =====  =====  =====  =====

Runs 19 and 20, on the old hash, had 167 and 174 left after their fourth passes; this one
had 92.

The ECO's extraction of the routed top (flow parasitics, not sign-off's) reads setup
-65.3 ps at SS, 264.1 ps at FF, hold -0.4 ps at SS and -2.5 ps at FF, with 213 endpoints
under its 8 ps swap target. Setup lost about 52 ps against the global-route stage's
estimate (-12.8 ps). Nine endpoints are under zero (TNS -159.6 ps), read with the same
extraction in a scratch session (``report_checks``, each corner reading the SPEF):

=============================================  =========  ==============================
endpoint                                       setup, SS  hold at its worst corner
=============================================  =========  ==============================
``u_req_in/head_wdata[114]``                   -65.3 ps   +153.0 ps
``u_req_in/spill[124]``                        -44.6 ps   +141.6 ps
``u_req_in/head_set[1]``, ``[2]``, ``[6]``,    -13.9 to   +29.0 ps (``head_set[1]``)
``[7]``                                        -2.8 ps
``u_promote/g_store[4]``, ``[5]`` clock-gate   -5.6 and
enables                                        -0.1 ps
``u_req_in/head_wdata[111]``                   -11.6 ps
=============================================  =========  ==============================

The two worst share one input, ``req_wdata[114]``, through six HB1xp67 hold cells that the
tree stage put in (``hold21304`` to ``hold23612``, 84 to 122 ps each at SS, with slews up to
152 ps). Routed, both registers are clocked early (651.5 and 654.5 ps against the mean of
718.3 ps that the port budget counts from), so their hold slack is about 150 ps: the hold
cells that the tree stage's estimate asked for are no longer needed, and they cost the setup.
Threshold-voltage swaps, the ECO's only setup step, cannot give back 65 ps through cells that
hold repair chose for their delay. A setup step that takes hold cells out of such paths, where
every endpoint behind them keeps its hold target, is the next change; it is not written yet.

The ECO's own log, at landing: after its transition swaps (17 drivers to a faster threshold
voltage) and its first hold swap round (97 cells to a slower one), setup at SS read -40.9 ps
and hold at SS -23.1 ps (FF: -5.6 ps); rounds 2 to 4 swapped 14, 8 and 0 cells with no change
in those figures, and 63 endpoints stayed under 8 ps for the edit.

Still open at landing
---------------------

The ECO's relist and edit were running at landing. Its outcome, the finish, views and sign-off of the top, the
top's revision B, the hand-off and the own checks on the routed top (``check_targets.sh``,
``check_floorplan.sh``, ``scan_shift.sh`` and ``flat_timing.sh``, queued in the clone for
when the views stand) have no result yet.
