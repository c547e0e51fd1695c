===============================
pineapple-kvc Integration Notes
===============================

``kvc_top`` is the hot-item read cache as one hard block. It contains four placed copies of the hardened
``kvc_slice`` and the top logic in a horizontal band between them. Requests and the AXI4-Lite port enter on the
west edge of the band, and responses and promotion reports leave on its east edge. The block is timed as one
synchronous design on two related clocks, and most of what it needs from the die concerns those clocks, the
supply from above and the timing at its ports. Each figure below names the routed layout it was read from.
The block's are from run 26's layout, the one whose sign-off fails only its clock-pin slew check (three pins at
76.5 ps against 60 ps at TT). The block is not signed off yet, and its open items are listed in the project's
pending list. Ports are listed in the pineapple-kvc Interface
Specification and the design is described in the pineapple-kvc Specification.

Clocks and their alignment
==========================

Both clocks come from the SoC clock generator. ``axil_aclk`` is ``core_clk`` divided by two, with rising edges
aligned. Paths between the two domains have no synchronizer and are timed as ordinary single-cycle paths, so
the die must keep the edges aligned within the skew limit below.

==================================================== ==================
item                                                 figure
==================================================== ==================
``core_clk`` period, mode func                       1.111 ns
``axil_aclk`` period, mode func                      2.222 ns
period of both clock ports, mode shift               10 ns
skew between the two clock ports, either direction   at most 20 ps
clock insertion delay inside a slice, slow corner     0.363 ns (mean)
clock insertion delay of the block, slow corner      0.732 ns (mean)
==================================================== ==================

The skew limit holds at the block boundary in every mode, scan shift included, whichever clock is early. The
block's constraints add it to the setup and hold uncertainty of every path between the two clocks in both
modes, so any larger skew is not covered by sign-off. Both figures are the mean clock arrival at the
flip-flops from the clock pin, measured on the routed layouts with their extracted parasitics
(``scripts/check_targets.sh``). The slice's is from run 21, the signed-off slice: 0.336 to 0.381 ns at the
slow corner (44.2 ps of skew with the SRAM clock pins) and 0.217 ns at the mean at the fast corner (0.200 to
0.234 ns). The block's is from run 26, over the top's own ``core_clk`` flip-flops, which arrive between 0.694
and 0.777 ns at the slow corner (0.424 to 0.467 ns at the fast corner, mean 0.443 ns); the slices' clock pins
see ``core_clk`` between 0.339 and 0.367 ns. Its ``axil_aclk`` flip-flops arrive at 0.794 ns on average
(0.791 to 0.798 ns; 0.446 ns at the fast corner). Note that the port budgets below count from the mean clock arrival at the block's registers, not
from the clock ports.

Resets
======

``core_rst_n`` and ``axil_aresetn`` are active low and synchronous. Each is sampled at the rising edges of its
own clock, and its release must be synchronous to that clock. No flip-flop in the block has an asynchronous
reset.

================== ============= ==================================================
port               clock         minimum time low
================== ============= ==================================================
``core_rst_n``     ``core_clk``  4 ``core_clk`` cycles
``axil_aresetn``   ``axil_aclk`` 2 ``axil_aclk`` cycles (4 ``core_clk`` cycles)
================== ============= ==================================================

Either reset may be used alone, and the order of the two releases is free. A core reset drops the requests in
flight without a response and keeps ``req_ready`` low until the post-reset clears are done, while the AXI4-Lite
slave keeps working with its configuration. An AXI4-Lite reset returns the registers to their reset values and
abandons an outstanding transfer, and requests keep flowing. The details are in the pineapple-kvc
Specification, section Resets.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The top uses metal up to M7 and each slice up to M6,
supplies included, and M8 and above belong to the die. The top's supply pins are its M7 straps, which run
north to south across the whole block and feed the slices' M6 supply pins below them. The die's upper grid must
feed these straps from above through M8 straps that cross them.

=========================================================== =================================
item                                                        figure
=========================================================== =================================
pitch of the top's M7 straps (one ``VDD`` and one ``VSS``)  2.7 um
pitch of the die's M8 straps of each net                    at most 21.6 um
static IR drop, slice M6 pins to slice cells                1% of the supply
static IR drop, M7 feed points to slice pins and top cells  2% of the supply
=========================================================== =================================

For the IR analysis we assume a feed point on every M7 strap wherever an M8 strap of the same net crosses it,
with one M8 strap of each net every 21.6 um, eight times the M7 pitch. The die's M8 straps must not be farther
apart than that. ``scripts/power_sources.tcl`` writes these points from the routed top for sign-off's IR analysis.
On run 26's layout, with M7 straps every 2.7 um, sign-off measured 1.54% on VDD and 1.65% on VSS at the top, worst inside
``u_slice_ne`` and ``u_slice_nw``.
Inside a slice, sign-off measured 0.66% (4.61 mV) on the signed-off slice with the workload's 48.6 mW (run 21).
The two shares make up the
block's whole budget of 3% per rail, and the drop in the die's own grid above the M7 feed points is outside it.

Pins and port timing
====================

The block is 305.586 x 271.350 um, and the band between the slice rows runs from y = 103.140 to 168.210 um.
Every pin is on the west or the east edge, on the horizontal layers M4 and M6, and at least 1 um inside the band
(y from 104.140 to 167.210 um).

====== =============================================================== ======
edge   ports                                                           pins
====== =============================================================== ======
west   ``core_clk``, ``axil_aclk``, ``core_rst_n``, ``axil_aresetn``,  634
       ``req_*``, ``axil_*``, ``scan_en``, ``scan_in``
east   ``rsp_*``, ``prm_*``, ``scan_out``                              539
====== =============================================================== ======

A budget is the time that the outside takes on a path. An input arrives at most that long after the clock
edge, and an output must be valid that long before the next edge. The minimum delay outside is zero on every
port. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to drive 10 fF.

================================================== ============== =====================
ports                                              clock          budget outside
================================================== ============== =====================
``req_*`` (``req_ready`` included), ``core_rst_n`` ``core_clk``   450 ps
``rsp_*``, ``prm_*``                               ``core_clk``   400 ps
``axil_*`` (``axil_aresetn`` included)             ``axil_aclk``  1.1 ns
``scan_en``, ``scan_in``, ``scan_out``             ``core_clk``   40% of the period
================================================== ============== =====================

In mode shift every port has the same share of the shift period, against its own clock.

Scan
====

Every flip-flop is a scan flip-flop. Shift runs at the shift period above on both clock ports with
``scan_en`` high, and ``scan_en`` is low in mode func. It is expected to change only between shift and capture,
because its fan-out is given a whole shift period to settle. There are 96 chains, each with its own
``scan_in`` and ``scan_out`` bit.

=========== ===========================
chains      flip-flops of
=========== ===========================
0 to 15     slice NW
16 to 31    slice NE
32 to 47    slice SW
48 to 63    slice SE
64 to 95    the top's own logic
=========== ===========================

A chain holds at most 400 flip-flops, and the chains at the ports are within 10% of one another in length.
A slice's chains have 367 or 368 flip-flops and the top's own 358 or 359. The chains are stitched by location
after placement and again by clock leaf after the clock tree. Chain 76 alone passes from ``axil_aclk`` to
``core_clk``, through one lock-up latch. Every SDFH flip-flop drives its successor from QN, so a chain inverts
when its length is odd. ``scripts/scan_shift.sh`` flushes every chain and prints each chain's length and
polarity.

Timing abstract of the slice
============================

The top never sees the inside of a slice. It times each of the four ``kvc_slice`` copies by a Liberty view
written from the routed slice with the flow's extracted parasitics. Each corner (slow, fast and typical) is
written in its own session, because with several corners loaded every view would take the slow
clock-to-output. The views are written from the slice's constraints without port drivers, since the model
would otherwise count the driver into every arc. The view carries the slice's clock insertion as its clock
tree path, which the top's clock tree balances against. The top's layout starts from the views of the globally
routed slice (``KVC_SLICE_VIEWS_FROM=grt``), so that it runs beside the slice's detailed route. Their clock tree
path is 290.8 to 339.4 ps at SS, about 9 ps later than the routed slice's 281.1 to 332.0 ps (tree stages of runs 21 and 20). The
top's hold ECO, finish and views read the routed slice's views. The top's slack leaves out the paths
inside the slices, and flat timing (``scripts/flat_timing.sh``) covers them, with both netlists and each
copy's SPEF, in modes func and shift, for each revision with its own constraints.

Every slice input is registered at its pin and every output comes from a register, so the slice's budgets give
most of the cycle to the outside, which is the top's hash or return register, the band wiring and the spread
between the four copies.

=========================================================== ===========================================
slice ports                                                 budget outside
=========================================================== ===========================================
``sreq_*``, ``core_rst_n``, ``sres_*``, ``wb_release``,     60% of the ``core_clk`` period (667 ps)
``wb_urgent``, mode func
scan ports, and every port in mode shift                    40% of the period
=========================================================== ===========================================

Revisions A and B
=================

Both revisions are delivered. Revision B is revision A's routed layout brought to the next stepping's sign-off
rules by an ECO (the steps and counts are in Revision B ECO). For the die the two revisions
are the same block:

======================================== =============================== ===============================
item                                     revision A                      revision B
======================================== =============================== ===============================
outline, pins, pin layers                as above                        unchanged
RTL, scan chains, clock tree             as above                        unchanged (frozen)
SRAM, register-file and slice placement  as above                        unchanged (frozen)
hold uncertainty in the constraints      5 ps                            10 ps
maximum transition                       150 ps                          120 ps
port budgets, clock periods, resets      as above                        unchanged
cells                                    revision A                      buffers and delay cells added,
                                                                         some cells resized or moved
======================================== =============================== ===============================

The slice's revision B (run 21) adds 504 cells and resizes 12, 48.32 um2 of cell area (1.29%), and moves 8
cells (0.04%); its abstract is identical to revision A's, and its Liberty views have the same pins with new delays. The top's
revision B reads the slice's revision B views and has not been built yet. A die built for one revision takes
the other's GDS, abstract and Liberty views without change to its floorplan or supply.
