Run 23: the top's post-route ECO, its first sign-off, and a last ECO round
========================================================================

Run 22 left the top (commit dece9b7, the west pin strip) routed to 0 violations, with its
post-route ECO stopped at landing. The second clone (``/var/cache/kvc/release22``) and its build
folder survived, so this run started from the routed database. Thread counts as pinned: twelve at
the top, four for revision B. Figures name the parasitics they were read with: the flow's
extraction, or sign-off's.

How it ran
----------

* 01:35 UTC on 2026-12-27: the clone pulled to 83438a0 (documents only since dece9b7) and
  ``make KVC_SLICE_VIEWS_FROM=grt top-views`` started again. Every stage through the route read
  "unchanged", so the ECO stage ran from the routed database with fill.
* 03:27: ECO done, 03:35 finish, 03:38 views; then the top's whole sign-off
  (``signoff run signoff/kvc_top.toml --record -j 12``) and the own checks beside it.
* 03:47: sign-off's ``macros`` check failed on the slice abstract (below). The new
  ``eco_final`` stage (commits dd1f9d3 and its fix) was written and started at 03:55 on the
  ECO's database; the first sign-off run went on for the figures it still had to give.
* 03:41: the revision B waiter started on the first sign-off's parasitics and found the slice's
  revision B ECO stamp out of date (below). It was stopped; the slice's revision B was started
  again on its own at 03:50, four threads.

The post-route ECO
------------------

From the flow's extraction of the routed database (``eco_hold.tcl`` then ``eco_top.tcl``):

=====================================================  ===========  ===========  ===========
step                                                   setup SS     hold SS      hold FF
=====================================================  ===========  ===========  ===========
routed, extracted                                      -65.3 ps     -0.4 ps      -2.5 ps
17 transition drivers to a faster threshold voltage,   -40.9 ps     -23.1 ps     -5.6 ps
then 119 cells to a slower one for hold (4 rounds)
85 cells to a faster threshold voltage on the paths    +11.8 ps     -23.1 ps     -5.6 ps
under 5 ps of setup (2 rounds, hold kept 20 ps)
=====================================================  ===========  ===========  ===========

The hold step at SS fell from -0.4 to -23.1 ps in the round that followed the transition swaps;
the worst endpoints were ``u_merge`` registers with about 880 ps of setup, which the delay cells
then took. Which swap moved them was not traced. The setup swaps took the input paths through
the tree stage's hold cells (``u_req_in/head_wdata[114]``, ``spill[124]``, ``head_set[*]``)
back to +11.8 ps without removing any hold cell, so the step that takes surplus hold cells out,
planned in run 22, was not needed and was not written.

The edit put 339 HB1xp67 delay cells in front of 245 hold endpoints under 4 ps, 5 transition
buffers (three of them halfway from ``u_slice_ne/sres_valid`` to ``g_return[1]``'s clock-gate
enables) and resized one output driver. 510 nets were rerouted (74 of them split on a pin) in
seven passes, 99 minutes:

==========  ======  =====  =====  ====  ====  ====  ====
pass        0       1      2      3     4     5     6
==========  ======  =====  =====  ====  ====  ====  ====
violations  3,417   2,812  2,791  27    4     4     0
==========  ======  =====  =====  ====  ====  ====  ====

Finish took 8 minutes and the views 219 s.

First sign-off of the top (ECO database)
----------------------------------------

``signoff run signoff/kvc_top.toml --record -j 12`` on the ECO's database, 3,240 s:
**SIGNOFF FAIL**, 25 checks passed; failed ``slack``, ``macros`` and ``rtl``. Report kept as
``/var/cache/kvc/notes/run23/top_first_report.json`` on the machine (not committed).

=================================  ==========================================================
item                               figure
=================================  ==========================================================
setup, SS (func / shift)           +0.0074 ns (``req_key[52]`` to ``u_req_in/head_set[1]``) /
                                   +4.484 ns; TT +0.191 ns, FF +0.286 ns
hold, SS                           -0.0019 ns (``u_merge/pick[162]`` to ``rsp_value[123]``),
                                   3 of 25,414 endpoints, 3.3 ps in all, func and shift
hold, TT / FF                      +0.0028 ns / +0.00014 ns (``u_slice_se/sres_value[107]`` to
                                   ``g_return[3].value[107]``)
transition                         no pin over 0.15 ns (worst ``prm_key[105]`` 0.1499 ns at SS)
clocks                             pass; core_clk port skew 35.7 ps at SS (at most 55.6)
IR drop                            1.54% on VDD (10.7 mV, ``u_slice_ne``), 1.65% on VSS
                                   (11.5 mV, ``u_slice_nw``), at most 2.0%: pass
power, workload                    271.7 mW at TT
DRC                                0 in the judged rules, 174 of 868 windows
routing, lvs, equiv, gatesim       pass
wire                               577,465 um, 644,563 vias
=================================  ==========================================================

``macros`` failed: "12 differences from the LEF that the layout was made with", the
obstructions on M1 to M6 and the threshold-voltage layers of ``kvc_slice``.

The top had been laid out from the globally routed slice's views
(``KVC_SLICE_VIEWS_FROM=grt``), and its database kept that abstract. The routed slice's
abstract, the one handed off, blocks x from 0.133 um (was 1.080), to 148.787 um (was
148.122) and y to 101.804 um (was 101.003). A scan of the routed wires against the new
obstructions found 18 top nets with wires there, all in the slices' corners by the channel
between them (for example ``slice_value[843]`` at x = 155.23 to 155.75 um, 0.45 um inside
``u_slice_ne``). The slices' pin-access wires lie inside the old obstructions as well and were
not counted.

``rtl`` failed: 132 of 11,203 registers' next states and 156 of 2,924 register-file inputs
differ from the RTL (``u_sketch`` ``write_word[1]``, ``sweep_address[1]``,
``modify_address[1]``, the inputs of register-file bank 4). The RTL has not changed since the
top's synthesis (commit a2ddc07). The check's points list 188 RTL registers and 189 netlist
registers without a partner, all in ``u_sketch``'s per-bank arrays: the netlist has
``hold_word[0]`` and ``hold_word[1]`` of 256 bits each where the RTL has eight banks of 64,
``bank_wait[0]`` and ``[1]`` of 16 bits where it has eight of 4. A Yosys run of ``kvc_sketch``
with ``read_slang`` (as the flow reads it) shows each of these arrays inferred as a memory
(``$mem_v2``, one word of 8 entries); mapped back to flip-flops they are named by memory word
and bit, so the same name stands for different bits on the two sides. With
``--no-implicit-memories`` the same run infers no memory. The top's configuration now passes
that option (commit 692ac1b); it takes effect at the top's next synthesis, so run 23's layout
keeps the failure (pending row ``kvc_top:rtl``). The gate-level bench passes on the same
netlist.

A probe took the new synthesis (commit 91ee108, a third clone ``/var/cache/kvc/release24``)
through sign-off's rtl check alone, with the synthesized database standing in for the final
one (``signoff run signoff/kvc_top.toml --only rtl`` in a scratch checkout whose build folder
held only that netlist): every item passed, 40 of 37,571 compare points resting on random
cycles (the hashed row indices), and the only failure was the pending row itself, under which
nothing failed. That run is a probe of the netlist, not a sign-off of a layout.

Own checks on the same database
-------------------------------

===============================  =====================================================================
check                            result
===============================  =====================================================================
``scripts/check_targets.sh``     11 passed, 2 failed: core_clk skew 171.2 ps at SS and 76.5 ps at FF
                                 (budget 50 ps); hold buffers 7.09% of the top's cell area (10,349:
                                 10,005 from the flow's hold repair, 339 ECO delay cells, 5 ECO
                                 transition buffers), 5.31% with the slices; SLVT 11.02% (9.71% with
                                 the slices)
``scripts/check_floorplan.sh``   25 of 25 passed, the register-file row among them (8 of 8 west of
                                 152.793 um)
``scripts/scan_shift.sh``        96 of 96 chains shift, 0 faults (367 s)
``scripts/flat_timing.sh``       FAIL: setup +0.015 ns at SS (func); hold -0.002 ns at SS and
                                 -0.008 ns at FF in func, -0.011 ns at FF in shift
===============================  =====================================================================

Flat hold at FF misses on scan inputs into ``u_slice_sw`` (``scan_in[32]`` to its reset pipe,
-8 ps in func and -11 ps in shift), on slice outputs into the top's return registers
(``u_slice_se/sres_value[123]`` to ``g_return[3].value[123]``, -3 ps) and on a few top input
ports (-3 ps). Sign-off, which times each slice through its Liberty view, passes all of them.

Core_clk insertion at the top's flip-flops: 680.9 to 788.0 ps at SS (mean 735.1 ps), 410.6 to
462.4 ps at FF (mean 437.4 ps); ``axil_aclk`` 792.3 to 798.8 ps at SS (mean 794.6 ps).

The last ECO round
------------------

``flow/scripts/eco_final_top.tcl`` (stage ``eco_final``, between the ECO and finish) reads the
ECO's database and extracts it, lists the hold endpoints under 2 ps at any corner, swaps the
slices to the routed slice's abstract, puts one HB1xp67 in front of each listed endpoint with
setup to spare, and reroutes the new cells' nets, the 18 blocked nets and the nets split on a
pin. Its first list step stopped in OpenSTA (a second ``find_timing_paths`` inside the loop over
the first one's path ends); the fix lists names first. It gave ``find_timing_paths`` the target
in seconds where the SDC's unit is ps, so it listed only the endpoints under zero: the three
above, each with 167 to 858 ps of setup, and not the FF endpoint at +0.14 ps (fixed in 2ca3858
after the run had started). It rerouted 44 nets: the 18 blocked ones, the new cells' and 21
split on a pin. The router took five passes (1,665, 1,232, 1,246, 6, 0 violations; the markers were not read, so where so many came from for 44 nets is not known).
The stage took
7,284 s at twelve threads, beside the slice's revision B route and the third clone's
synthesis and floorplan (the third clone was paused for 40 minutes of it).

The round's database through finish (481 s) and views (230 s) went to the checks that the
round changes, on their own out folder (``signoff run signoff/kvc_top.toml --only
macros,routing,slack,electrical,lvs``; the layout keeps the ``rtl`` failure, so a whole run
could not pass):

* ``slack`` passed, 36 of 36 items: setup +0.0072 ns at SS (func), +4.482 ns (shift); hold
  +0.0010 ns at SS, +0.0032 ns at TT, +0.00019 ns at FF.
* ``macros`` still failed with the same 12 differences. The database now held both
  libraries with a ``kvc_slice`` master, and a master is found by name: sign-off took the old
  one. On a copy of the database with the old master removed, ``signoff run --only macros``
  passed 11 of 11 items (a scratch checkout). The stage now removes the old master once no
  instance uses it (commit 409a014); that version has not run in the flow.
* ``electrical`` failed on one pin: ``prm_key[105]`` at 0.150 ns against 0.15 ns at SS, in
  func and shift (0.1499 ns in the first run). The round has no transition step.
* ``routing`` (6 of 6) and ``lvs`` (7 of 7) passed. The run took 490 s: SIGNOFF FAIL on
  macros and electrical, 3 passed, the rest not run.

Own checks on the round's database: ``scripts/check_targets.sh`` as before (hold buffers 7.09%,
10,352 cells with the round's three; SLVT 11.02%; core_clk skew 171.0 ps at SS and 76.4 ps at FF,
failed), ``scripts/check_floorplan.sh`` 25 of 25, ``scripts/scan_shift.sh`` 96 of 96 chains
(385 s), ``scripts/flat_timing.sh`` FAIL (314 s): setup +0.016 ns at SS, hold under zero by
less than 1 ps at SS (``u_slice_ne/sres_value[236]`` to ``g_return[1].value[236]``), -0.009 ns
at FF in func and -0.011 ns at FF in shift, on the same paths as before the round. The routed
picture in the README is of this database (``scripts/layout_image.py``).

CI: ``.ci/run`` in a fresh clone of commit 0aa5453 with an empty HOME passed in 1,116 s.

What is left
------------

* The top laid out again on the new synthesis (third clone, running), its post-route ECO and
  last round, its whole sign-off; then its revision B and that sign-off, the hand-off and the
  own checks on both revisions.
* Flat hold at FF (-9 to -11 ps) on paths into and out of the slices: no ECO step reads flat
  timing. The slices' Liberty views give those paths more hold than flat timing does.
* The last ECO round's two changes since it ran: it removes the old slice abstract (commit
  409a014) and resizes the driver of each pin within 1% of the transition limit (commit
  4d3c174). A probe of both on a copy of the round's database (stopped at the reroute)
  removed the old master and listed and resized four drivers, ``output1155`` for
  ``prm_key[105]`` among them; neither has run in the flow. The resizing follows the hold list,
  so a resized driver's loads lose hold that the list did not see.
* Core_clk skew at the top (171.0 ps at SS against the plan's 50 ps), from the tree builder.

Revision B's parasitics digest
------------------------------

The slice's revision B ECO stage hashes a digest of revision A's sign-off parasitics. The
digest held each file's absolute path, and the slice's build folders had been copied from the
release clone, so the digest changed with the folder alone and the stage started again on
unchanged inputs. The digest now takes each file's name and content. The slice's revision B
was started again in this clone to give its stage a stamp from the committed flow: ECO stage
6,311 s at four threads beside the top (916 nets rerouted in seven passes, 4,462, 783, 739, 57,
16, 12, 0, as in run 21), finish 186 s, views 109 s. Its whole sign-off (1,912 s): **SIGNOFF
PASS**, 28 checks passed, with run 21's figures (setup +0.0320 ns at SS, hold +0.0215 ns at SS
and +0.0022 ns at FF, 504 cells added, 12 resized, 8 moved, cell area 3,795.0 um2, IR 0.66%).

The top laid out again
----------------------

The top's revision B was not built on run 23's layout, which cannot pass ``rtl``. A third clone
(``/var/cache/kvc/release24``, commit 91ee108, the slice's stages and sign-off copied from run
23's clone, every slice stage "unchanged") synthesizes and lays out the top again with the
register arrays kept as registers, on the routed slice's views from the start. Synthesis took
100 s, floorplan 163 s, placement 3,907 s (40 minutes of it paused to leave the cores to the
route above). It was in its tree stage at landing and goes on while the machine stands.
