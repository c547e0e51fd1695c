Run 12: both levels rebuilt, the top's tree and grid reworked
============================================================

The build folder of run 11 did not survive, so this run rebuilt both levels from the committed
files on a new machine. The slice came first with the flow of run 11 (8 threads); the top was
then built from the routed slice's views, with a new tree preparation, a denser M7 grid and repair
after global route (12 threads). Tree and grid changes were judged first on a scratch copy of the
top, placed from the placed slice's views and clocked with the globally routed slice's views.
The slice's own closure work of this run is recorded in ``runs/run12-slice-closure.rst``.

The slice with run 11's flow
----------------------------

Synthesis took 82 s, the floorplan 159 s, placement 474 s, the tree 223 s, global routing 392 s
(no overflow, 36.1% of the tracks in use) and detailed routing 2,965 s. The same flow and thread
count as run 10 did not give the same routed slice on this machine. Extracted by the hold ECO's
analysis, the routed slice had:

======  ==========  ==========
corner  setup WNS   hold WNS
======  ==========  ==========
slow    +1.3 ps     +11.1 ps
fast    +289.0 ps   -29.5 ps
======  ==========  ==========

with 305 endpoints under 4 ps of hold at FF, against 40 in run 10::

    143  u_wbuf slot data inputs (D)        79  u_wbuf slot scan inputs (SI)
     29  s*_wdata D                          20  s*_key D
     15  stored_value_low SI                 11  value SRAM wd_in
      7  sres_value D                         1  s*_valid D

The hold ECO stopped three times. The first two stopped in legalization (DPL-0033): the 11 delay
cells in front of SRAM pins took the SRAM wrapper's hierarchy in their names, so the script's
name match locked them with the old cells. With the match fixed, 478 delay cells legalized, and
their nets and every net within 1 um (8,224 in all) were rerouted. Detailed routing went from
10,631 violations after the first pass to 441 after the fourth and then stopped with::

    [ERROR DRT-1231] Pin s3_value\[121\]$_DFF_P_/D does not have access point

The slice's ECO now takes a capped number of endpoints like the top's (``flow/kvc_slice/eco.mk``),
set to none, so this slice went to GDS with its hold misses. The slice's closure branch replaces
this ECO with a smaller one after a better tree (see its record).

The top's tree
--------------

The scratch copy's tree stage was run three ways from one placed database, with the globally
routed slice's views (their clock tree paths span 259.7 to 387.1 ps at SS):

=======================================  =====================  =====================  ==============
variant                                  core_clk registers SS  core_clk sinks FF      axil_aclk chain
=======================================  =====================  =====================  ==============
A, run 11's flow                         638 to 759 ps          324 to 396 ps          30 buffers, 555 ps
B, gates cloned by 32 registers          737 to 814 ps          370 to 442 ps          34 buffers, 630 ps
C, B with the slices on a branch         584 to 741 ps          321 to 403 ps          30 buffers, 556 ps
=======================================  =====================  =====================  ==============

Arrivals are at the slow corner with placement parasitics, after the balance of the two clocks.
The clock path report of variant B shows why the insertion is so long: the builder puts the
slices' insertion delay on their pins and brings every register to it with a chain of 19 delay
buffers (456 ps) ahead of a six-level register tree, while the slice pins themselves sit eight
levels down the die-wide tree at 291 ps. Cloning the 36 gates that drive more than 32 registers
(237 copies, ``flow/scripts/clone_clock_gates.tcl``) cut the register spread from 121 to 77 ps,
and its 13 gating checks at the copies' enables were met by the tree stage's setup repair.
Variant C put the four slice pins on a branch of their own, meaning to delay the registers after
the tree by exactly the slices' mean insertion. The builder still padded the registers (12 delay
buffers) and left 184 ps of slew at two slice pins, so C was dropped. B went into the flow.

Hold repair in variant B's tree stage then put in 7,692 hold buffers for 8,330 endpoints in
1,057 s, and legalization moved cells up to 39 um (HPWL +7%). The worst endpoint was a chain's
first scan input (``scan_in[86]`` into ``u_req_in/spill[106]``, -89.8 ps at FF before repair):
the port's minimum input delay counts from the clock's mean, and that head register is clocked
late. A repair on a global route inside the tree stage was tried next, but the route alone had
not ended after 45 minutes on 1.6 cores, so it was stopped. The top now repairs slew, capacitance
and setup after its global route (``flow/scripts/post_grt_top.tcl``), and hold stays with the
tree stage.

The top's grid
--------------

Run 11's top dropped 2.95% on VDD inside ``u_slice_nw``. A slice draws its current at its M6 pins,
which the top's M7 straps met every 10.8 um. We compared the two M7 pitches with OpenROAD's own
drop analysis on the scratch copy's placed database: the platform's layer resistances, 47.7 mW in
each slice and 2 mW in each register file, 1.6 uW in each standard cell (about the top's 74 mW in
all), and the analysis' default sources on the top straps. This is not sign-off's model, only a
comparison:

======================  =============================  ==================
M7 straps of each net   worst drop at the slice pins   mean drop, all pins
======================  =============================  ==================
every 10.8 um (run 11)  13.9 mV (1.99%)                53.3 mV
every 5.4 um            7.9 mV (1.13%)                 38.6 mV
======================  =============================  ==================

The analysis' worst node overall lay among band cells between two register files in both cases
(0.415 V with the old pitch), which sign-off's grid and IR checks did not show in run 11, so it was not
followed further. The top's M7 straps are now 5.4 um apart (``flow/scripts/pdn_top.tcl``).

The top from the routed slice
-----------------------------

The top was then built from the routed slice's views (run 11's slice flow, without its hold ECO)
with the committed tree preparation and 12 threads. Synthesis took 105 s, the floorplan 157 s,
placement 1,548 s and the tree stage 1,394 s. The tree stage cloned the same 36 gates into 237
copies and balanced the clocks:

==========  =======================  =======================
clock       slow, min/mean/max (ps)  fast, min/mean/max (ps)
==========  =======================  =======================
core_clk    612 / 745 / 787          348 / 396 / 418
axil_aclk   742 / 745 / 747          370 / 371 / 373
==========  =======================  =======================

with the slices counted at 307 ps (their views span 247.7 to 366.3 ps) and 32 buffers (592.7 ps)
at the ``axil_aclk`` root. Hold repair fixed 8,125 endpoints with 8,331 hold buffers in 1,024 s
(run 10: 5,365 endpoints, 9,059 buffers), and legalization moved cells up to 41 um (HPWL +8%).

Global routing did not converge. After pin access (312 s) the router ran its 30 extra
iterations to remove overflow and started them again, 79 in all, and switched off the
non-default rule of four clock nets to make room (``GRT-0273``). The stage was stopped
after about an hour, before the repair after global route had run. Three things were new at
once: M7 straps of run 11's width at half its pitch, which take about twice the M7 tracks over
the band, the 237 gate copies and their leaf nets, and a tree stage whose repair left 8,331
hold buffers in the band. They were not separated in this run. The next top run keeps the
5.4 um pitch at half the strap width (0.288 um), which takes about the tracks of run 11's grid;
the drop model above gives 6.4 mV at the slice pins for it.

What did not run
----------------

The top has no routed database, GDS or sign-off run from this run, so its figures stay those of
run 11. Flat timing, the own checks on the routed top and ``make handoff`` did not run. The
slice built with run 11's flow had its whole sign-off run (SIGNOFF OPEN, see
``runs/signoff.csv``): setup +0.001 ns at SS, hold -0.033 ns at FF (175 endpoints), 84 pins
over the slew limit at SS, IR drop 0.61%, DRC 0, 47.7 mW.
