Run 19, release run: make signoff from a clean checkout
=======================================================

The release is one ``make signoff`` from a clean checkout. Run 19 started it at
20:43 UTC on 2026-12-25: a fresh clone of commit ca7bde1, an empty build folder, and
``nice -n 19 make signoff``, beside the top's detailed route (12 threads at normal priority).
It is the first time ``make signoff`` has run from a clean checkout.

What it built
-------------

The slice's stages ran at the flow's eight threads:

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              56        netlist identical to the signed-off slice's
floorplan              109       database identical
placement              470       ``3_place.odb`` identical (same checksum)
clock tree             205       differs from the signed-off slice's (see below)
global route           660
detailed route         8,705     0 violations after seven passes (10,519, 1,878, 1,565, 55,
                                 16, 16, 0); 208,413 um (the signed-off slice: 209,261 um);
                                 slow because it ran at the lowest priority
ECO                    failed    ``[ERROR EST-0104] inconsistent parasitics state``
=====================  ========  ===============================================================

The ECO's analysis of this slice read slow setup +39.4 ps and hold +19.4 ps, fast hold +2.8 ps
(107 endpoints under 8 ps); the signed-off slice had read +30.0, +15.7 and -1.8 ps (145
endpoints). After the threshold-voltage swaps its list held no hold endpoint and six
transition drivers, and the edit stopped:

::

    eco_hold: 0 endpoints, 0 delay cells
    eco_hold: slew driver u_wbuf/_14267_/Y: OR4x1_ASAP7_75t_SL to OR4x2_ASAP7_75t_SL
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_hold.tcl, 379 EST-0104

With the slice's ECO failed, every later step failed on missing files, and each of the four
sign-off runs ended SIGNOFF FAIL (recorded in the clean clone only, not in this repository's
``runs/signoff.csv``).

The ECO's edit
--------------

The edit resized the first transition driver (``replace_cell``) and then inserted a buffer on
the second (``insert_buffer``). In a session that has inserted nothing yet, ``insert_buffer``
after ``replace_cell`` stops with EST-0104. The signed-off slice's edit had inserted its buffer
first and resized after it, and the top's edit always inserts its delay cells first. The
edit now resizes after every buffer is in (``flow/scripts/eco_hold.tcl``). On a copy of this
slice's swapped database, at one thread, the committed script of ca7bde1 stops with the same
error, and the new one inserts two buffers, resizes four drivers, legalizes them (0.8 um at
most) and reaches the reroute (325 nets); the check was stopped there.

Why the slice differs from the signed-off one
---------------------------------------------

The placed databases are identical; the tree stage's are not. Its log matches the signed-off
slice's line for line up to the legalization in ``flow/scripts/post_cts.tcl``, whose first
try (``KVC_LEGALIZE_REACH``, 10 by 3 um) fails on a few cells, after which the 8 by 40 um try
places everything. Which cells fail differs from run to run:

=============================================  =======  ========================================
run of the tree stage, same placed database    threads  cells the first try failed on
=============================================  =======  ========================================
the signed-off slice's (run 13c)               4        4 (two slot-clock buffers, the macro
                                                        clock root, one slot register)
this release run                               8        5 (slot registers)
scratch                                        4        3
scratch, twice                                 1        7 and 4
=============================================  =======  ========================================

The two single-thread runs have identical logs up to that call, so the difference does not
come from the thread count: the legalizer's failure path does not repeat. The signed-off
slice's tree stage had also run at 4 threads in a separate work tree, where the flow pins 8.
So ``make`` from committed files does not rebuild the signed-off slice's layout, nor the
top's, which is laid out on that slice's views. The top's tree stage takes the same path
(``KVC_LEGALIZE_REACH`` is 10 3 8 40 there too; run 19's top failed on 140 cells in its first
try), so its layout does not repeat either.

The fix: ``flow/scripts/post_cts.tcl`` now records every cell's place, orientation and status
before the first try, and after a failed try puts them back and removes the failed try's
markers (the legalizer writes a marker category ``DPL``, "Cells that DPL failed to place",
into the database) before the next. Scratch runs of the slice's tree stage from the same placed
database, one thread each:

======================================  ====================  ==================================
script                                  first try failed on   tree stage database
======================================  ====================  ==================================
ca7bde1, twice                          7 and 4 cells         two different databases
ca7bde1, first try left out, twice      (not tried)           identical (ed1354fa62)
cells put back, markers kept, twice     3 and 3 (not the      every cell's place, orientation,
                                        same cells)           status and master the same in
                                                              both; the databases differ in
                                                              15 bytes of the markers
cells put back, markers removed, twice  6 and 3 cells         identical (9f6d328fb6)
======================================  ====================  ==================================

Started from the placement before any try, the 8 by 40 um try ends with the same figures each
time: 3,804.0 um of displacement in all, 21.6 um at most. After a failed first try it had moved
137.2 and 150.5 um in all (16.8 um at most), since the failed try had already moved cells.

The release run started again from commit e8a78b8 in a new clean clone at 01:12 UTC. Its
synthesis, floorplan and placement gave the same databases as before, and its tree stage (eight
threads, at the lowest priority) gave ``9f6d328fb6``, the same database as a scratch run at eight
threads and the two scratch runs at one thread, though the first try failed on 4, 4, 6 and 3
cells in those four runs.

The top's tree stage takes the same path. Two scratch runs of it at commit e8a78b8, six
threads each, from run 19's placed top and the signed-off slice's views, failed their first try
on 143 and 139 cells and gave the same database (``64c94421d3``).

The slice's and the top's tree stages, and everything after them, now run again, so neither the signed-off slice (run 13c) nor run 19's top is what ``make`` builds at this
commit. The release run is started again from the new commit. This is listed in
``signoff/pending`` (``release_rebuild``) until a clean checkout's ``make signoff`` passes.
