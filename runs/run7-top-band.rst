Run 7: the top's band height and its own scan chains
=====================================================

The placed top of run 2 left 13,562 tracks of global-route overflow, all beside register files 3
to 7. A register file blocks M1 to M4, so over its column only M6 carries east-west wires. At
x = 120 to 130 um (banks 5 to 7) about 1,600 nets have to cross there:

- the dispatch bus to the east slices (about 420 nets);
- the west slices' results (about 315);
- the sketch's own words (about 400).

Fitting the overflow against demand bank by bank gives about 1,050 usable tracks at a 55 um
band, and about 38 more for each micron of band height. The 6 um channel between a facing
pair held only a quarter of the pair's 360 um2 of logic. The rest was placed east of the pair
and dragged 64-bit buses across the register-file columns.

Each trial was synthesized once, then floorplanned, placed and globally routed with five
iterations (``flow/scripts/global_route_top.tcl``). Timing is at the slow corner in func mode,
placed, with ideal clocks (``flow/scripts/report_placed.tcl``).

=====  ===================================  ====  ===  ====  ===  ====  ===  ======  =========  ========
trial  change                               M2    M3   M4    M5   M6    M7   total   setup WNS  die
                                                                                     (ns)       height
=====  ===================================  ====  ===  ====  ===  ====  ===  ======  =========  ========
base   band 55, channel 6, pair gap 4       3876  334  6809  41   2148  23   13231   +0.185     261.900
t1     band 70                              0     0    1     0    0     0    1       +0.134     277.020
t2     band 62, channel 10, gap 2           18    0    34    0    20    0    72      +0.148     268.920
t3     band 62                              149   1    352   2    253   0    757     +0.096     268.920
t4     band 65, channel 10, gap 2           1     0    3     0    1     0    5       +0.127     271.890
t5     band 66, channel 10, gap 2           0     0    3     0    0     0    3       +0.140     272.970
t6     t4 with a placement density of 0.60  5     0    1     0    3     0    9       +0.141     271.890
final  t4 with 30 iterations                0     0    0     0    0     0    0       +0.127     271.890
=====  ===================================  ====  ===  ====  ===  ====  ===  ======  =========  ========

Setup TNS was zero in every trial. t2 against t3 shows that the wider channel is worth about
700 tracks at equal height, because it keeps each bank's logic at its pins. We took t4: a 65 um
band, 10 um channels, and the pairs back to back (``KVC_BAND_HEIGHT``, ``KVC_REGFILE_CHANNEL``
and ``KVC_REGFILE_GAP`` in ``flow/kvc_top/config.mk``). The die grows from 261.9 to 271.9 um
(3.8%). Global routing reached zero overflow by its tenth iteration. The maps before and after
are ``doc/images/kvc_top_congestion_band55.png`` and ``doc/images/kvc_top_congestion.png``.

The top's own 32 chains are stitched in the same run (``flow/scripts/scan_stitch_top.tcl``),
11,463 flip-flops in chains of 358 and 359. The core_clk flip-flops are cut into stripes of equal
count, each walked west to east, because the chains' inputs are on the west edge and their outputs on the east.
All 155 axil_aclk flip-flops open chain 76, so only that chain changes clock, through one
lock-up latch (DLLx1) clocked by the launching axil_aclk flip-flop's clock. No chain ends on a
reset pipe's first stage. The floorplan check passed 25 items and failed none, and the scan
shift simulation passed all 96 chains of the placed top.

Left open: placed hold misses by 20 ps (TNS -0.150 ns) at ``scan_in[76]``, the input of the
mixed chain, because the port is timed against core_clk with the 25 ps inter-clock hold
uncertainty. It is left for hold repair after the clock tree. The latch-to-core_clk hold
margin is only +30 ps at the slow corner, because axil_aclk's falling edge meets a rising edge
of core_clk. The zero overflow is before the clock tree and hold buffers, and is to be
checked again at the routed top's global route.
