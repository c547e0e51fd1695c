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
detailed route                   10,791, 1,826, ... violations, as in runs 20 and 21
=====================  ========  ===============================================================

The top
-------

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              147
floorplan              206
placement              1,308
=====================  ========  ===============================================================
