Run 15: kvc_slice revision B, third attempt
===========================================

The second attempt (run 14) left two misses, each on one pin: hold at FF on the scan input
``u_wbuf/g_slot[1].value[88]/SI`` (-0.19 ps, where the ECO had seen +3.1 ps and routing took
3.3 ps), and the output ``wb_urgent`` at 152 ps against 120 ps, 85 um from its driver
``place4329``. The global-route estimate had read that net under the limit after the driver
went to BUFx4, and the routed wire did not.

The third attempt (commit 8ed654a) changes two settings in ``eco/revb.tcl``. Hold is repaired
with a 6 ps margin in place of 3 ps. After the last repair round, an output whose driver
stands more than 60 um from its pin gets a BUFx4 halfway along the wire. Only ``wb_urgent``
qualifies (the next output is 36 um from its driver), and the log reads::

    revb: after hold repair: slow setup 21.0 hold 17.3, fast setup 293.9 hold 6.0 ps
    revb: kvc_revb_port_1 put in halfway from place4329 to the port wb_urgent (85.4 um) at 103.7 3.0
    revb: after the round on legal cells: slow setup 21.0 hold 17.3, fast setup 277.5 hold 6.0 ps
    revb: 350 cells added, 12 resized, 9 of them moved
    revb: 624 nets to reroute

Detailed routing ended with no violation, and the ECO stage took 9,339 s at four threads.

Sign-off
--------

The first whole run on this layout (``signoff run signoff/kvc_slice_revb.toml --record -j 4``)
passed every check except slack, electrical and goals. Those three failed only because their
pending rows from run 14 had nothing left under them. The rows were removed and the whole run
was started again on the same layout (its result is in ``runs/signoff.csv``).

=============================  ==================  ==================  ==================
figure                         attempt 1 (run 13)  attempt 2 (run 14)  attempt 3 (run 15)
=============================  ==================  ==================  ==================
hold margin in the ECO         3 ps                3 ps                6 ps
cells added / resized / moved  155 / 7 / 1         272 / 12 / 9        350 / 12 / 9
cells removed                  0                   1                   1
area added (own check)         not measured        0.89%               1.01% (38.08 um2)
moved cells (own check)        not measured        0.04%               0.04% (9 of 21,399)
nets rerouted (sign-off)                                               1,164
ECO time                       7,542 s             8,191 s             9,339 s
sign-off setup SS, func        -0.215 ns           +0.0044 ns          +0.0125 ns
sign-off setup SS, shift                           +5.609 ns           +5.609 ns
sign-off hold SS / FF          +0.017 / +0.001 ns  +0.017 / -0.00019   +0.017 / +0.0029 ns
sign-off slew SS / TT / FF     95 / 36 / 3         1 / 1 / 1           0 / 0 / 0
sign-off DRC                   0                   0                   0
=============================  ==================  ==================  ==================

The budget check (``make slice-revb-check``, ``scripts/check_eco_budget.sh``) passes at 1.01%
of added area and 0.04% of cells moved. The flow's own extraction reads +0.013 ns of setup at
SS and +0.003 ns of hold at FF, as sign-off does. Hold at FF keeps 2.9 ps of its 6 ps margin,
so routing took about 3 ps again.

Build state
-----------

A ``make -n signoff`` during this run executed the sign-off commands of the recipe, which was
then one shell line with recursive makes in it, and emptied ``build/signoff`` of both revision
A results. The slice's revision A sign-off was run again on its unchanged layout (SIGNOFF PASS,
sign-off's SS and FF parasitics equal to the copies taken for the hand-off before, apart from
their date line). The failed ``slice-revb-check`` had removed the ECO's stamp. Recomputed from
the stage's inputs, with ``flow/revb.mk`` back to its text at the ECO, its hash gives exactly
the finish stage's stored hash, so the stamp was written back and the ECO was not run again.
The recipe now has one line a step (commit b6d4249).
