Run 21, release run 3: independent sketch rows, the slice rebuilt on a new machine
==================================================================================

The sketch rows were rotations of one fold, and each row now has a hash of its own
(pineapple-kvc Specification, Hash); the project's own checks now run on revision B too, and
both levels and both revisions are to be laid out and signed off again. The machine
that ran run 20 was replaced between sessions, so its build folder was gone and every stage
started from an empty folder: a fresh clone in ``/var/cache/kvc/release/main`` with its own
build folder, at the pinned thread counts (eight at the slice, twelve at the top, four for
revision B).

How it ran
----------

* 14:09 UTC on 2026-12-26: the slice through global route on a clone of 32234ea, then its
  views from the globally routed slice (``KVC_SLICE_VIEWS_FROM=grt slice-views``) and
  ``make slice-views``. The slice's RTL and scripts did not change in this run, so every later
  commit left its stage hashes as they were.
* The top was started from the globally routed slice's views (``make KVC_SLICE_VIEWS_FROM=grt
  top-views``), so that its layout could run beside the slice's detailed route and ECO. From
  its ECO on the top is timed with the routed slice's views, as before.
* The top's layout was started four times, each time from the commit named below; the first
  three were stopped.

The hash
--------

The rows were ``fold10(rotl(key, R[r]))``, which for most key bits are bit permutations of one
another. ``scripts/gen_hash_masks.py`` writes each index bit as the parity of the key under a
mask, checks the masks, and writes them into the RTL, the testbench package, the model and the
specification. On the rotate-and-fold hash its checks fail
(``tests/cases/hash_rotate_fold_masks.txt``)::

    FAIL  row and select bits have rank 39, not 50
    FAIL  row bits over key bits 0 to 31 have rank 15, not 32
    FAIL  944 differences of one or two key bits share two or more rows, first key bits [0, 10] in rows [0, 1, 2]

=========  ==========================================  =============  ========================
commit     row hash                                    mask ones      top's global route
=========  ==========================================  =============  ========================
f47046b    dense masks from SHA-256, at the port       2,529          stopped at iteration 32
36aee46    distinct columns of weight 3 at most,       1,276          not reached (the port
           from the head key in cycle 1                               copy kept the row trees)
a2ddc07    the same, each copy builds only its half    1,276          stopped at iteration 57
aeb30d7    the same, west pins split between the       1,276          no overflow after the
           band's halves                                              first extra iterations
=========  ==========================================  =============  ========================

With dense masks, each key bit fed about twenty parity trees. Each row now gives the 128 key
bits 128 distinct nonzero columns (all 55 of weight one and two, and 73 of weight three, picked
and ordered by SHA-256 of a fixed text), so keys one or two bits apart never share a counter of
any row, and three-bit differences share two rows 11 times and three rows never (dense masks:
3 and 0). The row indices are now hashed from the head register's key in cycle 1, as the
pipeline plan has it, and the port keeps only the slice and set fold.

The top's global route did not converge with the first or the third netlist. The violations
in the congestion report at iterations 5 to 55 of the third were 532, 433, 560, 460, 4,346,
3,948, 377, 1,198, 787, 656 and 932, all at x under 60 um and y 140 to 220 um. The hash's own
nets were not among the congested ones. The request bus was (``req_wdata`` 1,956 entries,
``req_key`` 787, and their buffers). The placed database showed why: the pin placer had put 460
of the 630 west pins, and with them the skid buffer, the dispatch registers and the row hash,
into the band's north half (y 136 to 168 um, x 0 to 50 um, placement density up to 92%), and the
south half held only the AXI4-Lite pins and scan inputs (170 pins). Commit aeb30d7 puts the
AXI4-Lite port and write-data bits 255:128 on the south half.

The slice
---------

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              38
floorplan              71
placement              206
clock tree             128       ``4_1_cts.odb`` 9f6d328fb6, as in run 20
global route           268
detailed route         3,850     10,791, 1,826, 1,462, ..., 6, 0 violations, as in run 20
ECO                    3,136     the same figures as run 20 (below)
finish                 132
views                  65
=====================  ========  ===============================================================

The ECO read slow setup +35.7 ps and hold +24.9 ps, fast hold +3.0 ps, with 131 endpoints under
8 ps, and took two transition drivers, all as in run 20. ``scripts/check_targets.sh`` on the
rebuilt slice with its final SPEF, with the hold-buffer count of commit 62ca72e:

::

    PASS  hold-buffer area    4.30% (2641 buffers, 161.2 of 3746.7 um2), limit 10%
    INFO  hold buffers by source  2639 from the flow's hold repair (161.0 um2), 0 ECO hold cells (0.0 um2),
                              2 ECO transition buffers (0.2 um2), 0 other ECO buffers (0.0 um2)
    PASS  SLVT cells          8.80% (1864 of 21186 cells), limit 35%
    FAIL  core_clk skew (slow)  44.2 ps (u_wbuf/g_slot[5].value[121]$_DFF_P_/CLK to u_wbuf/g_slot[2].version[9]$_DFF_P_/CLK) over 5876 flip-flops and 8 SRAM clock pins, budget 40 ps
    PASS  core_clk skew (fast)  34.1 ps

Tests
-----

``.ci/run`` on a fresh clone of 3a921db with an empty HOME and four sign-off jobs, at low
priority beside the layout runs: passed in 905 s.

The slice's sign-off, ``signoff run signoff/kvc_slice.toml --record`` (506 s): **SIGNOFF PASS**,
27 checks passed; ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable (the clone has no locked limits beside it; ``signoff lock`` in the
working checkout read LOCK PASS). Every slack, IR, clock and electrical item reads as in run 20:
setup +0.0438 ns in func at SS, hold +0.0264 ns at SS and +0.0063 ns at FF, IR drop 0.66%, DRC
0. Excerpt: ``runs/excerpts/kvc_slice_signoff_run21.txt``. ``scripts/scan_shift.sh`` on the
routed slice: 16 of 16 chains shift, 0 faults (130 s).

Revision B of the slice
-----------------------

``make KVC_REVA_STAGES=0 slice-revb-views`` from the slice's sign-off parasitics, four threads
beside the top's layout: 5,245 s. The ECO's figures are run 20's (revision A under revision
B's constraints at slow setup +43.8 ps, hold +19.1 ps, fast hold +0.3 ps and 229 pins over
120 ps; 504 cells added, 12 resized, 8 moved). The router took the 916 nets in seven passes
(4,462, 783, 739, 57, 16, 12, 0), where run 20's took six (4,462, 783, 739, 16, 12, 0) at the
same thread count. Its sign-off, ``signoff run signoff/kvc_slice_revb.toml --record`` (956 s):
**SIGNOFF PASS**, 28 checks passed, with run 20's slack, IR, clock and electrical items (setup
+0.0320 ns at SS, hold +0.0215 ns at SS and +0.0022 ns at FF, no pin over 120 ps). Excerpt:
``runs/excerpts/kvc_slice_revb_signoff_run21.txt``.

The project's own checks on revision B, which ``make signoff-own`` did not run before commit
62ca72e:

=====================================  =================================================================
check                                  revision B of the slice, run 21
=====================================  =================================================================
``make slice-revb-check``              PASS: 1.29% area added, 0.04% of cells moved, 8 macros in place
hold-buffer area                       PASS 5.52% (3,145 cells, 209.4 of 3,795.0 um2): 2,639 from the
                                       flow's hold repair, 199 ECO hold cells, 3 ECO transition buffers,
                                       304 other buffers of the ECO's repairs
SLVT cells                             PASS 8.70% (1,886 of 21,690)
core_clk skew                          FAIL 45.0 ps at SS (budget 40 ps), PASS 34.6 ps at FF
scan shift                             PASS, 16 of 16 chains (113 s)
=====================================  =================================================================

The skew miss is revision A's (44.2 ps, ``slice_skew_budget``), which the ECO does not touch.
Flat timing of either revision needs the routed top.

The top
-------

``make KVC_SLICE_VIEWS_FROM=grt top-views`` on aeb30d7:

=====================  ========  ===============================================================
stage                  time (s)  note
=====================  ========  ===============================================================
synthesis              87        39,433 cells with the slice and register-file instances; row
                                 hash 768 cells, slice and set fold 159
floorplan              137       305.586 x 271.35 um, band 103.14 to 168.21 um
placement              807       worst setup +72.3 ps (ideal clocks)
clock tree             1,036     core_clk 641.3 to 783.1 ps at SS over 11,249 sinks (the
                                 slices' flip-flops counted at 290.8 to 339.4 ps, their
                                 globally routed views); axil_aclk to 748.4 ps with 32 buffers;
                                 812 hold cells moved onto their endpoints
global route           1,430     first route 690,099 um with no overflow; repairs: 77
                                 transition buffers, setup to +11.6 ps, 94 hold buffers (hold
                                 -16.5 ps before); the whole design routed again in its own
                                 process, 693,316 um, no overflow; 49 transition violators
                                 taken by 56 buffers; then setup -22.2 ps (TNS -300.8 ps) and
                                 hold -15.5 ps in that process's estimate
detailed route         running   violations after each pass: 29,213, 7,137, 5,854, 2,017, 1,770,
                                 1,574 (run 20: 26,308, 4,562, 3,538, 174; run 19 went on to 0
                                 in six)
=====================  ========  ===============================================================

Detailed routing was started at -22.2 ps in the incremental route's estimate. Run 20's stage
estimate had read -20.2 ps and a fresh global route of the same database -2.5 ps, and the ECO's
setup step (commit b1f9186) takes endpoints under 5 ps by threshold-voltage swaps.

The top's placement density after the pin split is ``doc/images/kvc_top_density.png``
(``scripts/layout_image.py --density`` on ``3_place.odb``). The band's west strip is still
fullest at its north end (up to 93% in a 2 um bin), but the request registers now reach down to
y = 120 um.

A scratch process (``/var/cache/kvc/probe21g``, two threads, lowest priority) loaded the global
route stage's database with the routed slice's views, which the ECO will read, and ran pin access
and a fresh global route with the stage's settings: setup -14.1 ps (TNS -113.7 ps) and hold
-16.8 ps. Of the 16 core_clk endpoints under zero, 15 are enables of the promotion unit's clock
gates (``u_promote/g_recent[*].u_gate`` and ``g_store[*].u_gate``, -14.1 to -2.6 ps), the class
that run 20's probe also found (-2.5 ps there), and one is the skid buffer's head set index
(``u_req_in/head_set[7]``, -3.8 ps), behind the slice and set fold at the port.

The router converges more slowly than in runs 19 and 20: its fourth pass left 2,017 violations
where theirs left 174 and 167. Where they lie was not read, since the stage writes its marker
report at the end.

What is still running
---------------------

At landing the top's detailed route was in its seventh pass, falling by 10 to 15% a pass. The top's ECO, finish, views and
sign-off, its revision B, the hand-off, ``make signoff-own`` with its new revision B steps and
flat timing, and the last ``make KVC_SLICE_VIEWS_FROM=grt signoff`` over the finished build
folder have not run. The build folder keeps every finished stage, and each stage resumes by the
content hash of its inputs.
