Run 13: the slice's hold ECO by threshold voltage, and its sign-off
====================================================================

Run 12 left the routed slice of the closure flow (commit 875a378, 8 threads) with setup
+30.0 ps at SS and hold -1.8 ps at FF on 38 endpoints in the flow's extraction, and a hold
ECO of 38 delay cells whose detailed routing had not converged (785 violations after four
passes) when the session ended. This run keeps that routed database (``5_3_fillcell.odb``,
rebuilt stamps unchanged) and changes only the ECO stage.

Swaps before cells
------------------

The fastest path into the worst endpoint, ``u_value_high_way1/u_macro/wd_in[83]``, read in a
scratch session on the extracted database::

    wd_in[83]  <- hold8591 BUFx2_R <- place6419 BUFx2_L <- hold8590 HB1xp67_R
               <- u_wbuf/_11002_ OR4x1_SL <- u_wbuf/_11000_ OAI22x1_R
               <- u_wbuf/g_slot[6].value[211] SDFHx1_L (QN)

with 270 ps of setup slack at SS through every cell of it. The paths were short of a couple
of picoseconds, not of a cell. In ASAP7 the RVT, LVT and SLVT flavours of a cell differ only in
the threshold-voltage layer of the layout: the pins and the outline are the same (the three
LEF entries of OR4x1 compared, only ``RVTN``/``SLVTN`` and ``RVTP``/``SLVTP`` differ). A flavour
swap therefore changes no wire and moves no cell.

``flow/scripts/eco_hold.tcl`` now has a ``swap`` session between the analysis and the edit:

- every endpoint under 8 ps of hold (``swap_hold_target``) gets, per round, one cell of its
  fastest path moved one flavour slower (SLVT to LVT, LVT to RVT), walking back from the
  endpoint to the launching register's output, where the worst setup slack through that
  cell is at least 60 ps (``swap_setup_reserve``); four rounds;
- drivers of pins over the transition limit move one flavour faster, where the hold slack
  through them stays at 8 ps;
- what is still under the hold target (4 ps) goes to the delay-cell edit as before, and the
  transition drivers that are left go to the edit too: the next size of the same cell, or a
  BUFx4 beside the driver that takes its loads (``KVC_SLICE_ECO_MAX_SLEW_DRIVERS`` = 10).

A swap changes the cell under the constraints' exceptions, which the session then loses
(the session's setup read -1.13 ns after the first round while the written database read
+30.0 ps), so the constraints are read again after each round.

On the routed slice (flow's extraction, 8 threads)::

    before the swaps: slow setup 30.0 hold 15.7, fast setup 297.7 hold -1.8 ps
    slew round 1: 7 drivers, 5 swapped to a faster threshold voltage, 3 pins over the limit
    swap round 1: 142 endpoints under 8.0 ps, 137 cells swapped: ... fast hold 1.3 ps
    swap round 2: 40 endpoints under 8.0 ps, 36 cells swapped: ... fast hold 4.8 ps
    swap round 3: 13 endpoints under 8.0 ps, 11 cells swapped: ... fast hold 7.0 ps
    swap round 4: 5 endpoints under 8.0 ps, 3 cells swapped: slow setup 30.0 hold 21.5, fast setup 292.9 hold 7.1 ps
    187 cells swapped to a slower threshold voltage, 0 endpoints left under 4.0 ps

An earlier version that stopped at the launching register, instead of taking its output too,
left 3 endpoints under 4 ps (worst -0.3 ps).

Sign-off of the swapped slice (run 13a)
---------------------------------------

With no delay cell and no transition edit, the swapped database went to GDS as it was and had
its whole sign-off run (``signoff run signoff/kvc_slice.toml --record -j 4``, 2,468 s):
SIGNOFF FAIL, which is 26 passed, ``slack`` failed only because nothing failed under its
pending row any more, and ``electrical`` open.

==========================  ==================  ==================
figure                      run 12 (run 11's    run 13a (swapped
                            flow, sign-off)     closure flow)
==========================  ==================  ==================
setup WNS, func SS          +0.001 ns           +0.030 ns
hold WNS, SS / TT / FF      +0.011 / -0.019 /   +0.022 / +0.015 /
                            -0.033 ns           +0.008 ns
clock skew (sign-off)       0.106 ns            0.044 ns
port skew (sign-off)        0.034 ns            0.018 ns
clock slew                  40.8 ps             51.6 ps
pins over the slew limit    84 at SS            3 at SS
IR drop                     0.61%               0.65% (4.6 mV)
DRC                         0                   0
placed cells                22,414              21,398
cell area                   3,780.3 um2         3,762.2 um2
power                       47.7 mW             48.6 mW
==========================  ==================  ==================

The three pins over 0.15 ns in ``func`` and ``shift`` at SS are ``sres_value[100]$_DFF_P_/D``
(0.1541 ns), the output of ``_3258_`` (0.1516 ns) and its one load ``place6137/A``. Both
drivers (``u_wbuf/_12239_``, an OR4x1, and ``_3258_``, an OAI22x1) were already SLVT, so no swap
could reach them; the flow's extraction gave the same three figures within 0.1 ps.

The transition edit (run 13b)
-----------------------------

The drivers that no swap can reach now go to the edit session: the next size of the same cell
and flavour where there is one, else a BUFx4 (SLVT) beside the driver that takes all its loads.
On this slice ``u_wbuf/_12239_`` became an OR4x2 and ``_3258_`` (an OAI22x1, the largest
OAI22) got ``kvc_eco_slew_111015`` in front of its one load. No delay cell was needed. The
edit legalized those two cells with every other cell locked and rerouted 157 nets: the nets of
the two cells, of every cell within 1 um of them, and 28 nets whose stored wire ends on a
gcell line inside one of their own pins (``flow/scripts/eco_reroute.tcl``). Detailed routing
(8 threads) ran seven passes::

    pass                  0      1      2      3      4 to 6
    violations after   1,546    973    943     12     4, 4, 0
    minutes               24     23     12     11     about 10 in all

and the whole ECO stage took 5,498 s (extraction, analysis, swaps and edit). The first two
passes are as slow as in run 12's 38-cell ECO, whose counts after the same passes were
2,166, 1,202, 972 and 785; most violations of the first pass were M1 and M2 spacing
(452 and 483 of 1,546), that is at pin access around the rerouted nets, not at the two
cells. Why the first passes of an incremental route take as long as those of a whole route
was not found in this run.

Sign-off of the edited slice (run 13c)
--------------------------------------

A whole run on the edited slice (commit 6b246a1's flow, 13b) was stopped once ``slack`` and
``electrical`` had passed, because both failed only on their now empty pending rows; the rows
(and ``slice_eco_route``) were removed in commit baeb84c and the whole run was started again
(``signoff run signoff/kvc_slice.toml --record -j 3``, 2,666 s, machine shared with the top's
tree stage and the revision B ECO):

    SIGNOFF PASS kvc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================
figure (sign-off)           run 13c
==========================  ==================
setup WNS, SS, func         +0.030 ns (TNS 0)
setup WNS, SS, shift        +5.609 ns
hold WNS, SS / TT / FF      +0.022 / +0.015 / +0.008 ns
clock skew, port skew       0.044 ns, 0.018 ns
clock slew                  51.5 ps
clock insertion, SS         0.342 ns
pins over the slew limit    0
IR drop                     0.65% (4.58 mV)
DRC, router violations      0, 0
die area, cell area         15,227.6 um2, 3,762.3 um2
placed cells                21,399
power                       48.6 mW
mutants                     96.7%
==========================  ==================

The project's own checks on the same database (``scripts/check_targets.sh`` with the flow's
SPEF): 7 passed, 1 failed. Utilization 55.90%, 2,842 hold buffers (175.8 um2, 4.67% of the cell
area), SLVT 8.65%, 16 chains of 367 and 368 flip-flops. The plan's skew budget is missed at SS:
47.2 ps over the flip-flops and SRAM clock pins against 40 ps (33.0 ps at FF), between a slot 6
and a slot 2 register of the write buffer. It stays listed (``slice_skew_budget``).

Revision B of the slice, first attempt
--------------------------------------

``make slice-revb KVC_REVA_STAGES=0`` ran ``eco/revb.tcl`` on the signed-off slice (4 threads)
with sign-off's parasitics of run 13c. Under the revision B constraints revision A read setup
+30.2 ps at SS and hold -1.8 ps at FF, and 277 pins were over 120 ps. Transition repair,
setup repair with the registers held, and hold repair (3 ps margin) gave, on those parasitics,
setup +10.1 ps and hold +3.1 ps. They added 155 cells and resized 7 (1 moved), and left 14 pins
over the limit. 301 nets were rerouted (new and resized cells' nets and the split nets). The
detailed route reached 0 violations (2,700, 568, 538 ... 0), and the stage took 7,542 s;
finish took 211 s.

Its whole sign-off run (``signoff run signoff/kvc_slice_revb.toml --record -j 8``) gave
SIGNOFF FAIL, 26 passed:

- ``slack``: setup -0.215 ns at SS in func, ``s0_key[81]`` to ``u_value_high_way0/u_macro/we_in``;
  65 of 12,757 endpoints miss, 6.086 ns in all. The ECO's own estimate before routing had been
  +10.1 ps, so the routed nets of the repaired paths are much slower than the read parasitics
  of revision A's wires said.
- ``electrical``: 95 pins over 0.12 ns at SS, 36 at TT and 3 at FF. The worst are clock-gate
  enables, ``u_meta_capture_gate/u_icg/ENA`` at 0.329 ns and ``u_key_capture_gate/u_icg_copy1/ENA``
  at 0.327 ns.
- ``goals``: setup slack not negative, missed.

This is the first of three attempts at revision B of the slice. Neither cause was read in this
session. Afterwards ``make slice-revb-check`` started the revision B ECO again instead of only
checking its result, so its stamp had not matched; that run was stopped, and the budget check
(``scripts/check_eco_budget.sh``) has not run on this result.
