Run 15: where the top's IR drop accrues, and the grid and floorplan of the next top layout
==========================================================================================

Run 14's top dropped 2.27% on VDD and 2.46% on VSS at sign-off (``signoff run --only ir`` on
the routed top with the regenerated feed points), against 2.0%, worst inside ``u_slice_nw``.
This record splits that drop by grid segment and compares grids on the placed top with
OpenROAD's own analysis. No layout was made from it yet; the next top layout takes variant D.

How sign-off loads a slice
--------------------------

Sign-off treats each ``kvc_slice`` as one load node that carries the whole slice current
(69.4 mA for 48.6 mW). The node is tied to one point on each of the slice's 19 M6 supply pins
per net, at the slice's centre x (75.681 um for the west slices, 229.905 um for the east ones),
so the current enters the pins at the centre column, runs along them to the nearest M7 straps
and along those to the feed points. The slice's own drop (0.65%, run 13c) comes on top.

``scripts/ir_segments.py`` reads sign-off's ``ir/NET.voltage.csv`` and ``ir/NET.current.csv``,
rebuilds the drop at every grid node from the layer resistances, and splits it by segment. On
run 14 the rebuilt drop at the slice nodes is within 8.6 uV (VDD) and 10.4 uV (VSS) of
sign-off's voltages. It exits with an error on a missing file, a missing column, a line that
does not parse or a feed point that lies on no strap, and was seen to do so on a truncated,
a column-less, a missing and a line-cut copy of run 14's files.

Segments before (run 14 sign-off)
---------------------------------

::

    python3 scripts/ir_segments.py build/signoff_ir14/ir VDD

========== ===================== ======== ========= ============ ================
net        worst point           M7 strap M6-M7 via slice M6 pin total
========== ===================== ======== ========= ============ ================
VDD        u_slice_nw            6.64     0.09      9.14         15.86 mV, 2.27%
VDD        u_slice_sw            6.43     0.10      8.55         15.08 mV, 2.15%
VDD        u_slice_ne            5.51     0.07      7.93         13.50 mV, 1.93%
VDD        u_slice_se            4.84     0.05      7.39         12.28 mV, 1.75%
VSS        u_slice_nw            7.18     0.09      9.91         17.18 mV, 2.45%
========== ===================== ======== ========= ============ ================

Segment figures are in mV. In the band the worst cell is the register file ``g_bank[6]`` at
1.91% on VDD, most of it (7.7 mV) in the band's M5 and M6 straps.

The slices set the worst figure, and two segments share it. The centre column of ``u_slice_nw``
stands 1.985 um from the nearest VDD strap and 2.401 um from the nearest VSS strap, and each
pin carries 2.5 to 4.9 mA along that distance of M6 (1.32 ohm/um). About 60% of the slice's
current then goes into the two VDD straps beside the centre (23.3 and 18.2 mA), and each M7
strap is 30.1 ohm between two feed points (21.6 um at 1.392 ohm/um). The M6-M7 vias take under
0.1 mV, so more cuts would gain nothing. The east slices read better only because a VSS strap
happens to lie 0.025 um from their centre. Aligning straps with the centre column would serve
the model and not the slice's real, spread current, so it was not considered.

What-if on the placed top
-------------------------

Each grid was built by a changed copy of ``flow/scripts/pdn_top.tcl`` on run 14's floorplan
and placed databases, fed by ``scripts/power_sources.tcl`` under the same rule (a point on each
M7 strap under each strap of the 21.6 um M8 grid), loaded with sign-off's run 14 power per
instance (0.262 of 0.271 W matched on the placed netlist) and solved by ``analyze_power_grid``.
The same setup on the routed run 14 top reads 2.26% against sign-off's 2.27%.

======= ============================================= ========= ========== ========== ============ =====
variant grid                                          M7 tracks slices VDD slices VSS band VDD/VSS worst
======= ============================================= ========= ========== ========== ============ =====
P       present: M7 0.288 um every 5.4 um per net     774       2.26%      2.45%      1.88/1.63%   2.45%
A       M7 every 2.7 um over the slices only          781       1.55%      1.80%      1.88/1.68%   1.88%
B       M7 0.544 um every 5.4 um                      1,225     1.92%      2.09%      1.65/1.48%   2.09%
C       M7 0.544 um over the slices only              781       1.83%      2.21%      1.88/1.68%   2.21%
D       M7 0.288 um every 2.7 um per net, whole die   1,549     1.53%      1.65%      1.39/1.19%   1.65%
======= ============================================= ========= ========== ========== ============ =====

M7 tracks are those of the 4,775 over the band that a strap takes.

A and C put straps of their own on the slices' macro grid. pdngen then cuts the top's M7
straps at the slice halo, each slice becomes an island that only the die's M8 joins, and the
analysis stops (PSM-0069) unless a tie is added that sign-off does not have; a macro grid's
straps are also no supply pins of the top. D doubles the M7 straps across the die, keeps every
strap a top pin (113 a net, none trimmed, offset 0.264 um), has no islands, and halves the
largest strap current (2.75 mA against 4.73). The band's M7 tracks taken by the grid go from
774 to 1,549 of 4,775, while run 14's global route used 1.19% of M7 (5,513 of 463,794). In D
the worst slice point reads 4.50 mV on the strap, 0.06 in the via and 6.14 on the pin (VDD,
``u_slice_ne``). Widening the band's M5 to 0.216 um as well takes the band to 1.00% but leaves
the worst figure at 1.65%, and its M4-M5 via bars stand closer than the platform's via rule,
so it was not taken.

Decision
--------

The next top layout takes D: ``add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.128
-pitch 2.7 -offset 0.264``. The feed model of the integration notes is unchanged (M8 straps
every 21.6 um, a feed point on each M7 strap beneath), so the regenerated feed points double
with the straps. The what-if figures are placement figures with 3% of the power missing; the
routed top's sign-off decides.

Not checked: global route and DRC of D, and the 9 mW of clock-tree and late buffers that the
placed netlist lacks.

Register-file row for the next layout
-------------------------------------

Run 14's row started 50 um from the west edge and ended at x = 164 um, past the die's middle
(152.8 um), against the band plan (``top_regfile_floorplan``). Two floorplans with grid D were
taken through placement, the tree stage and global route on four threads, from run 14's
synthesis, and judged there:

==================================== ======================== ========================
setting                              row at 36 um             row at 50 um, 8 um channels,
                                                              pairs abutting
==================================== ======================== ========================
KVC_REGFILE_WEST / CHANNEL / GAP     36 / 10 / 2 um           50 / 8 / 0 um
last register file ends at           x = 149.0 um             x = 150.0 um
scripts/check_floorplan.sh           25 passed                25 passed
placement routability inflation      +17.6%                   +18.3% (run 14: +19.7%)
hold buffers from the tree stage     9,549                    8,717 (run 14: 9,917)
global route                         overflow still 3,079     no overflow after 9
                                     units after 60           iterations, 689,066 um
                                     iterations, stopped      (run 14: 3, 657,575 um)
==================================== ======================== ========================

With the row at 36 um, the overflow lay at the west edge (x under 40 um, y 140 to 200 um), where
the request bus enters and fans out to the request and hash logic: the same strip that
overflowed in run 13 with the row 20 um from the edge. The second floorplan keeps that strip
and shortens the row by 14 um, so it was taken into ``flow/kvc_top/config.mk``. After the repair
that follows global route, its estimate reads -29 ps of setup at SS on a gating check of a
``u_req_in/u_spill_gate`` clock-gate copy (TNS -0.086 ns) and -57 ps of hold at FF, where run
14's read 0 and -31 ps; these are global-route estimates, to be judged again after routing.
Its detailed route, and whether 8 um channels route in detail, have not been run.
