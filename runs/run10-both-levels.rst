Run 10: both levels rebuilt from synthesis, the top's two clocks balanced, a hold ECO stage
==========================================================================================

The build folder of runs 6 to 9 did not survive, so this run rebuilt both levels from the
committed files, with 8 threads a run (``NUM_CORES``, pinned in both ``config.mk``). The slice
came first; the top was built from the views of the globally routed slice
(``KVC_SLICE_VIEWS_FROM=grt``), written one corner a session, so that its layout could start while
the slice was in detailed routing, and its sign-off reads the routed slice's views. Commands:
``make -f flow/flow.mk slice-views`` and ``make -f flow/flow.mk KVC_SLICE_VIEWS_FROM=grt top-finish``.

The slice
---------

First try, stopped at global route. Run 9 had signed off 14 ps short of hold at FF, so the hold
margin of the tree stage's repair went from 10 to 30 ps. That repair put in 10,790 hold buffers
against run 9's 3,192, and global routing then kept between 11,428 and 13,203 overflowing gcells
through 20 extra iterations, most of them horizontal in the logic strip below the SRAM row. The
run was stopped there and the hold margin set back to 10 ps (``flow/kvc_slice/backend.mk``).

Second try. The tree stage (228 s) resized the 13 write-buffer clock gates from ICGx1 to ICGx4
(run 9's slew misses sat behind them), repaired setup with a 30 ps margin (10 endpoints) and
hold with 10 ps (2,100 endpoints, 3,151 buffers). Global routing ended with no overflow after two
extra iterations (36% of the tracks in use). Timing at global route
(``flow/scripts/report_placed.tcl``, ``KVC_REPORT_STAGE=5_1_grt``, func mode):

======  =========  =========  ========  ========
corner  setup WNS  setup TNS  hold WNS  hold TNS
======  =========  =========  ========  ========
slow    +0.014 ns  0          +0.013    0
fast    +0.260 ns  0          -0.012    -0.111
======  =========  =========  ========  ========

The hold misses are shift paths between write-buffer slots, whose gated leaves are up to 60 ps
apart at FF. Detailed routing took 2,646 s and ended with no violation. Extracted, the routed
slice had setup -6.7 ps at SS and hold -7.8 ps at FF, with 40 endpoints under 4 ps of hold.

The hold ECO stage
------------------

``flow/scripts/eco_hold.tcl`` is a stage between routing and finish at both levels. It extracts
the routed database in a session of its own, lists each endpoint under 4 ps of hold that keeps
40 ps of setup with the number of HB1xp67 cells it needs, and puts them in front of the endpoint
pins in a third session. The new cells alone are legalized, and their nets and every net of a
cell within 1 um of them are rerouted. Timing queries in the extracting session crashed OpenSTA,
and so did a path end read after another query; a first ECO reroute that left the neighbours'
wires in place stopped with DRT-1231 on a neighbour's pin, as 'signoff help closing' warns.

The top
-------

Synthesis took 150 s, the floorplan 221 s and placement 1,304 s.

First tree, stopped in hold repair. ``flow/scripts/clock_balance.tcl`` was run in tree mode: from
each clock root down, a net whose sinks all arrived early at the slow corner got a chain of
buffers. The slices' sinks count with the middle of their view's clock tree paths (254.5 to
348.7 ps, counted as 301.6 ps). The slow corner came out balanced:

==========  ===================  ===================
clock       before (min/mean/max, ps)  after
==========  ===================  ===================
core_clk    544 / 669 / 746      658 / 740 / 754
axil_aclk   132 / 138 / 146      726 / 741 / 750
==========  ===================  ===================

But cell chains shrink more than the tree's wires at the fast corner, so leaves with chains came
early there: 6,831 endpoints missed hold and repair stopped at 9,982 buffers (RSZ-0060).

Second tree, root mode. Only the ``axil_aclk`` tree was delayed, by one chain of 29 buffers at its
root (536.7 ps at SS), and ``core_clk`` kept the builder's own balance:

==========  =====================  =====================
clock       slow (min/mean/max)    fast (min/mean/max)
==========  =====================  =====================
core_clk    544 / 669 / 746 ps     285 / 350 / 386 ps
axil_aclk   669 / 674 / 682 ps     333 / 336 / 341 ps
==========  =====================  =====================

The two clocks' means now agree within 5 ps at SS and 14 ps at FF, against 532 ps before. Hold
repair then fixed 5,365 endpoints with 9,059 buffers (+0.7% area), most of them scan shift paths;
setup repair fixed 7 endpoints. Global routing had no overflow (33% of the tracks in use).
Without repair at global route, timing there was:

======  =========  =========  ========  ========
corner  setup WNS  setup TNS  hold WNS  hold TNS
======  =========  =========  ========  ========
slow    -0.135 ns  -6.43 ns   -0.081    -26.04
fast    +0.203 ns  0          -0.095    -78.23
======  =========  =========  ========  ========

The worst hold paths are request inputs into the request head registers: the capturing leaf
buffer took 100 ps at FF with global-route parasitics. The setup misses run from the return
registers into the promotion statistics and their clock gates. The detailed route started on this
database was stopped, and the top's global route now repairs (``flow/kvc_top/route.mk``).

The global route of 09:23 (no repair) was kept, and the top's detailed route ran on it with the
routed slices' edge strips blocked on M1 to M6 (72 blockages, ``flow/scripts/pre_route_top.tcl``).
It took 6,054 s at 8 threads and ended with no violation (13,975 after the first pass, then 117, 3
and 0 in the last passes); fill followed.

What did not run
----------------

The session ended its landing window with the top routed. The top's hold ECO, finish (GDS),
views, ``make power-sources``, its whole sign-off run, flat timing and the own checks on the
routed top have not run, so the top has no sign-off figures from this run. The last timing read
of the top is the global-route table above, and its hold misses are expected to remain until the
ECO has run. The slice's whole sign-off (``signoff run signoff/kvc_slice.toml --record``) ran:

======================  ====================  =====================
item                    run 9                 run 10
======================  ====================  =====================
setup WNS, SS           -0.023 ns (9)         -0.016 ns (2)
hold WNS, FF            -0.014 ns (34)        +0.0004 ns
pins over slew limit    87                    103 (worst 0.211 ns)
gate simulation         fails at time 0       passes (24 of 24)
DRC                     0                     0
IR drop                 0.56%                 0.56%
power                   47.7 mW               47.7 mW
cell area               3,767.9 um2           3,766.9 um2
======================  ====================  =====================

The slice's run ended SIGNOFF FAIL only because gatesim's pending row had become stale; with the
row removed, gatesim passes on its own run, so the slice stands at SIGNOFF OPEN with slack and
electrical open.
