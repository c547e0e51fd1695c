Run 25, release run 4: the machine replaced, every stage rebuilt from committed files
=====================================================================================

The machine that ran runs 22 to 24 was replaced between sessions. ``/var/cache`` held none of
their build folders, so run 24's routed top, its last ECO round, and the sign-off runs that its
clone's scripts were to start are gone, and no figure of them exists beyond run 24's record.
Every stage started again from an empty build folder on a fresh clone of 71c7926
(``/var/cache/kvc/release25/main``), at the pinned thread counts: eight at the slice, twelve at
the top, four for revision B.

How it ran
----------

* 12:47 UTC on 2026-12-27: the slice through global route and its views from the globally
  routed slice (``make KVC_SLICE_VIEWS_FROM=grt slice-views``), then ``make
  handoff-views-slice`` for the routed slice, its whole sign-off, its revision B and revision
  B's sign-off, in one script.
* 13:13: the top from the globally routed slice's views (``make KVC_SLICE_VIEWS_FROM=grt
  top-route``), so that its layout runs beside the slice's detailed route and ECO, as in run
  21. Run 24's top was synthesized and laid out on the routed slice's views; waiting for them
  would have put the top's start two and a half hours later. From its ECO on, the top is timed
  with the routed slice's views whichever views its layout started from, and its last ECO round
  swaps the slices to the routed slice's abstract.
* A third script waits for the top's views, then runs the top's whole sign-off with the own
  checks beside it, and after that the top's revision B and its sign-off.
* CI: ``.ci/run`` in a fresh clone of 71c7926 with an empty HOME and four sign-off jobs, beside
  the slice's early stages: passed in 1,279 s.

The slice
---------

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              93
floorplan              152
placement              557
clock tree             197       ``4_1_cts.odb`` 9f6d328fb6 (MD5), as in runs 20 and 21
global route           461
views (global route)   73
detailed route         6,581     10,791, 1,826, 1,462, 37, 6, 6, 0 violations, as in runs 20
                                 and 21; slower beside the top's tree, global and detailed route
ECO                    6,852     the same figures as run 20 (below)
finish                 211
views                  80
=====================  ========  ===============================================================

The ECO read slow setup +35.7 ps and hold +24.9 ps, fast hold +3.0 ps, with 131 endpoints under
8 ps; 5 transition drivers took a faster threshold voltage and 54 cells a slower one in three
rounds (fast hold +8.0 ps after them), no
delay cell went in, and a BUFx4 went in front of each of the two transition drivers
(``u_wbuf/_10628_``, a NOR2x2, and ``_4566_``, an AOI21x1, neither with a larger size in the
cells the flow may use). 29 nets were rerouted in nine passes (1,117, 954, 924, 21, 14, 13, 13,
2, 0), as in run 20.

The slice's whole sign-off, ``signoff run signoff/kvc_slice.toml --record --out
build/signoff/kvc_slice -j 4`` (1,815 s): **SIGNOFF PASS**, 27 passed; ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. Its 15 figures
in ``runs/signoff.csv`` are run 21's, unchanged: setup +0.0438 ns in func at SS, hold +0.0063 ns
at FF, 3,746.7 um2 of cells, 208,687 um of wire. Its items are run 21's, with the minimum-period
and pulse-width items that sign-off 1.6d adds (worst pulse-width slack 0.463 ns at SS). Excerpt:
``runs/excerpts/kvc_slice_signoff_run25.txt``.

The top
-------

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              147
floorplan              206
placement              1,308
clock tree             2,624
global route           1,889     no overflow after the second routing process, 680,920 um;
                                 estimate after it setup -26.2 ps, hold -1.4 ps
detailed route                   26,602, 4,843, 3,952 violations after passes 0 to 2 (run 24:
                                 27,694, 4,752, 3,870), running at landing
=====================  ========  ===============================================================

The globally routed slice's abstract obstructs less than the routed slice's: its obstruction on
M1 to M6 ends at 1.08 to 148.122 um by 0 to 101.003 um, the routed slice's at 0.133 to 148.787
um by 0 to 101.804 um (24 of the LEF's 5,979 lines differ). The Liberty views differ in 7,352 of
17,839 lines, in the timing figures. The top's last ECO round swaps the slices to the routed
slice's abstract and routes again the nets that it blocks, as in run 23.

The global route's repairs reached setup -1.9 ps (global-route parasitics); the stage's second
routing process read -26.2 ps after it. Run 24 read -2.5 ps at the same point. The paths behind
the difference were not read.

The slice's revision B
----------------------

``make KVC_REVA_STAGES=0 slice-revb-views`` from the slice's sign-off parasitics, four threads,
started at 17:39 after the slice's sign-off. Its ECO's figures are run 21's: revision A under
revision B's constraints after the round on legal cells at slow setup +39.6 ps and hold +21.5
ps, fast hold +6.0 ps, no pin over the transition limit; 504 cells added, 12 resized, 8 of them
moved, 0.37% of cell area added; 916 nets to reroute. The reroute was running at landing.

At landing
----------

Running in the clone's three scripts while the machine stands, none of their figures in this
record:

* the top's detailed route, then (with ``make KVC_SLICE_VIEWS_FROM=grt top-views``) its ECO,
  last ECO round, finish and views; the same variable must be given to any later make in that
  build folder, or the top starts again from synthesis on the routed slice's views;
* the slice's revision B reroute, finish, views and whole sign-off;
* after the top's views: the top's whole sign-off (the clone's local copy of
  ``signoff/pending`` without the rows ``kvc_top:rtl``, ``kvc_top:macros`` and
  ``kvc_top:electrical``, which this layout is to close) with the own checks beside it, then the
  top's revision B and its sign-off.
