Run 20, release run 2: the slice rebuilt and signed off from a clean checkout
============================================================================

Run 19's release run found that ``make`` did not rebuild the signed-off slice, and commit
e8a78b8 made the tree stage repeat. Run 20 is the second ``make signoff`` from a clean checkout:
a fresh clone in its own folder, an empty build folder of its own, and the flow's pinned thread
counts (eight at the slice, twelve at the top, four for revision B).

How it ran
----------

* 01:12 UTC on 2026-12-26: ``nice -n 19 make signoff`` on a fresh clone of e8a78b8. Synthesis
  to global route of the slice ran (stage times below); the session ended during the slice's
  detailed route, which stopped with it.
* 02:28 UTC: the clone was brought to c76a6a1 (records only) and ``make signoff`` started
  again at normal priority. The stages up to global route were found unchanged by their content
  hashes and not run again; detailed routing started from the beginning.
* About 03:05 UTC, during the slice's detailed route and before its ECO stage started, the clone
  took commit 309c6a7 (the ECO's reroute without the neighbour rule, below). That script is an
  input of the ECO stages only, so the detailed route that was running kept its hash.
* 05:00 UTC, once the slice's views were written, the outer ``make signoff`` was stopped
  (its recipe for the slice's layout ran to its end) and its later steps were started by hand
  with the same commands, so that the top's layout could run beside the slice's sign-off and
  revision B: ``make top-views`` in one process, and in another, at ``nice -n 10``,
  ``signoff run signoff/kvc_slice.toml --record --out build/signoff/kvc_slice``, then
  ``make KVC_REVA_STAGES=0 slice-revb-views`` and ``signoff run signoff/kvc_slice_revb.toml
  --record --out build/signoff/kvc_slice_revb``.

``make signoff`` runs the four sign-off commands every time it is called, so a last call of it
on the finished build folder, with every stage found unchanged, gives the release's record.
That call has not run yet.

The slice
---------

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              55        lowest priority, session 12
floorplan              111
placement              395
clock tree             251       ``4_1_cts.odb`` 9f6d328fb6, as in the scratch runs of run 19
global route           473
detailed route         4,483     0 violations after seven passes (10,791, 1,826, 1,462, 37, 6,
                                 6, 0); 208,632 um; beside a scratch run at four threads
ECO                    4,476     see below
finish                 161       fill, GDS, final report
views                  87        abstract and Liberty, one corner a session
=====================  ========  ===============================================================

The ECO's analysis read slow setup +35.7 ps and hold +24.9 ps, fast hold +3.0 ps, with 131
endpoints under 8 ps. Its threshold-voltage swaps (54 cells) left no endpoint under 4 ps and
fast hold at +8.0 ps, so the edit put in no delay cell. It put a BUFx4 in front of two
transition drivers (``u_wbuf/_10628_``, ten loads, and ``_4566_``) and rerouted 29 nets: the
nets of the two new cells and 25 nets whose stored wire is split on one of their own pins. The
router took nine passes (1,117, 954, 924, 21, 14, 13, 13, 2 and 0 violations): about 440 M1 and
480 M2 spacing markers stood through the first three passes and went in the fourth, as in run
13c's ECO (1,546, 973, 943, then 12), so most of the stage's time is the router going over the
whole slice, not the 29 nets.

The ECO's reroute
-----------------

Up to commit c76a6a1, the reroute of revision A's ECO (``flow/scripts/eco_reroute.tcl``) took
the nets of every cell within a micron of a changed cell as well. That rule came before the
cause of DRT-1231 was found (a stored wire split on a gcell line inside its own pin, run 12),
and it was never tested whether it could go. In run 19's top it handed the router 4,568 nets
for 160 changed cells. Revision B's ECO dropped it after the run 13 slice (6,435 nets for 166
cells) and routed the slice to 0 violations twice without it (474 and 624 nets). Commit 309c6a7
drops it from revision A's ECO too: the nets given, the changed cells' own nets and the split
nets are rerouted.

A scratch run of run 19's top edit on its swapped database, with the same lists, at four
threads and the lowest priority (``/var/cache/kvc/probe20e``), handed the router 412 nets
in place of 4,568. Its first pass ended with 3,707 violations (3,891 in the router's count
after the pass; run 19's reroute: 10,839 at twelve threads). It was stopped in its second pass,
at 90% with 2,997 violations after 67 minutes for that pass, to leave memory and cores to the
release run's top. So the scratch run shows a smaller reroute, not one that ends at 0: whether
the top's reroute without the neighbour rule routes clean, and without DRT-1231, is left to the
release run's own ECO of the top.

The slice's sign-off
--------------------

``signoff run signoff/kvc_slice.toml --record`` on the rebuilt slice: **SIGNOFF PASS**, 27
checks passed; ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable. Excerpt: ``runs/excerpts/kvc_slice_signoff_run20.txt``.

============================  ========================  ==========================
figure                        run 20 (this run)         run 13c (signed off, run 15)
============================  ========================  ==========================
setup WNS, func, SS           +0.0438 ns                +0.030 ns
setup WNS, shift, SS          +5.616 ns                 +5.609 ns
hold WNS, SS                  +0.0264 ns                +0.022 ns
hold WNS, TT                  +0.0151 ns                +0.015 ns
hold WNS, FF                  +0.0063 ns                +0.008 ns
transition, capacitance       no pin over               no pin over
clock slew at TT              56.5 ps (at most 60)
sign-off's clock skew         0.042 ns                  0.044 ns
IR drop                       0.659% (4.61 mV)          0.65% (4.58 mV)
DRC                           0                         0
cell area                     3,746.7 um2               3,762.3 um2
wire length                   208,687 um                209,299 um
power, workload               48.55 mW                  48.59 mW
============================  ========================  ==========================

The worst setup path runs from ``s0_key[13]`` to the address of ``u_value_high_way1``; the worst
hold at FF from ``sres_value[17]`` to the scan input of ``s3_value[59]``.

``scripts/check_targets.sh`` on the rebuilt slice with its final SPEF: 55.90% utilization, 16
chains of 367 to 368 flip-flops (balance 1.003), 2,639 hold buffers (4.30% of cell area), 8.80%
SLVT cells, and core_clk skew 44.2 ps at SS (from ``u_wbuf/g_slot[5].value[121]`` to
``u_wbuf/g_slot[2].version[9]``) and 34.1 ps at FF against the plan's 40 ps, so the check fails
on the slow corner's skew, as before (``slice_skew_budget``). Insertion at SS: 336.4 to 380.6 ps
over 5,876 flip-flops (mean 362.8), SRAM clock pins 350.0 to 359.9 ps.

The rebuilt slice's layout is ``doc/images/kvc_slice_routed.png`` and its strip's placement
density ``doc/images/kvc_slice_density.png`` (``scripts/layout_image.py`` on its
``6_final.odb``).

The top
-------

``make top-views`` started at 05:00 UTC on the rebuilt slice's views:

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              94
floorplan              167
placement              1,016
clock tree             1,191     core_clk 636.0 to 774.7 ps at SS over 11,329 sinks (the
                                 slices' flip-flops counted at their own insertion, 281.1 to
                                 332.0 ps in the slice's Liberty); axil_aclk balanced to 751.5 ps
                                 with 32 buffers; 998 hold cells moved onto their endpoints; the
                                 first legalization try failed (DPL-0036), as in run 19
global route           1,429     repairs at global route: 41 transition buffers, setup to +10.4
                                 ps, 290 hold buffers (hold -26.5 to +10.0 ps); whole design
                                 routed again in its own process: no overflow, setup +8.6 ps and
                                 hold -18.6 ps, 30 transition violators (up to 273 ps), which
                                 33 buffers and a resize took; after them setup -20.2 ps (TNS
                                 -39.5 ps) and hold -18.6 ps in that process's estimate
detailed route         running   first pass 18,952 violations (run 19: 26,259)
=====================  ========  ===============================================================

A scratch process (``/var/cache/kvc/probe20g``, two threads) loaded the stage's database, ran
pin access and a fresh global route with the stage's settings and read -2.5 ps of setup: the
worst core_clk endpoints are the promotion unit's clock-gate enables
(``u_promote/g_recent[5].u_gate/u_icg_clone1/ENA`` at -2.5 ps, then seven within +2.5 ps),
the class of paths from the return registers to the promotion unit's clock-gate enables. So the -20.2 ps
is the estimate of the incremental route in the stage's own process; the fresh route is nearer
what detailed routing follows.

The post-route ECO had no setup step: its swaps slow cells for hold only where setup keeps
60 ps, and its delay cells go only where setup keeps 40 ps plus 30 ps a cell. Commit b1f9186
adds one to the top's relist (``flow/scripts/eco_top.tcl``), ahead of the hold list: each
endpoint under 5 ps of setup at any corner takes a faster threshold voltage (RVT to LVT, LVT to
SLVT) on the logic cells of its worst path, walking back from the endpoint to the launching
register or port, wherever the worst hold through the cell keeps 20 ps; in up to four rounds.
The swaps change no pin or outline, so no wire. On run 19's swapped top, with the target raised
to 15 ps so that it had paths to take (scratch, ``/var/cache/kvc/probe20s``):

======================================  =================  =================  ================
version                                 cells swapped      setup at SS        hold at SS / FF
======================================  =================  =================  ================
before (run 19's relist)                                   +9.2 ps            +9.0 / -16.4 ps
first try: every pin of the path list   135 in 2 rounds    +19.0 ps           -44.7 / -28.4 ps
from the endpoint back to the launch    27 in 1 round      +15.1 ps           +9.0 / -16.4 ps
======================================  =================  =================  ================

The first try took every pin of the path's list, which runs on past the launching register
into the launching clock's tree, and so sped up clock buffers. The committed one stops at the
launching register, a port, a clock gate, a macro or a slice. With it the relist listed 120
hold endpoints under 4 ps, where run 19's had listed 129; the nine that dropped out read
2.9 to 3.8 ps before. The ECO of the release's top will run it with the 5 ps target.

Revision B of the slice
-----------------------

``make KVC_REVA_STAGES=0 slice-revb-views`` on the rebuilt slice and its sign-off parasitics,
four threads at ``nice -n 10`` beside the top: ECO stage 9,348 s, finish 184 s, views 119 s.
The ECO read revision A under revision B's constraints at slow setup +43.8 ps, hold +19.1 ps and
fast hold +0.3 ps, with 229 pins over 120 ps. Transition, setup and hold repair and one round on
the legal cells left fast hold at +6.0 ps and no pin over the limit, with no delay cell needed;
two output drivers were resized and a repeater put halfway to ``wb_urgent`` (85.4 um). The
router took the 916 nets in six passes (4,462, 783, 739, 16, 12, 0).

``make KVC_REVA_STAGES=0 slice-revb-check``:

::

    INFO  edits  504 added, 0 removed, 12 resized
    PASS  added area  1.29% (48.32 um2 on 3746.72 um2), limit 4%
    PASS  moved cells  0.04% (8 of 21186), limit 5%
    PASS  macros  8 in place
    slow setup_wns_ns 0.032    slow hold_wns_ns 0.021
    fast setup_wns_ns 0.274    fast hold_wns_ns 0.002

(the flow's extraction, revision B's constraints). Its sign-off run,
``signoff run signoff/kvc_slice_revb.toml --record``: **SIGNOFF PASS**, 28 checks passed
(``lock``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable);
setup +0.0320 ns at SS in func and +5.617 ns in shift, hold +0.0215 ns at SS and +0.0022 ns at
FF with 10 ps of hold uncertainty, no pin over 120 ps (worst 0.119 ns), IR drop 0.66%, DRC 0,
cell area 3,795.0 um2. Excerpt: ``runs/excerpts/kvc_slice_revb_signoff_run20.txt``.

What is still running
---------------------

At landing: the top's detailed route (violations after its
passes: 26,308, 4,562, 3,538; run 19's: 26,259, 4,776, 3,948, then 167, 6 and 0). The top's
ECO, finish, views and sign-off, its revision B, the hand-off and the last ``make signoff``
call over the finished build folder are left to the next session; the build folder keeps
every finished stage, and each stage resumes by the content hash of its inputs.
