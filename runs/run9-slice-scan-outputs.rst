Run 9: the slice with buffered scan outputs
============================================

Run 6's sign-off found 171 pins over the slew limit, up to 0.59 ns at ``scan_out[2]``. It also
found no buffer at the 16 scan outputs, because the chains are restitched after the tree and
nothing repaired their last nets. The tree stage now puts a BUFx4 at each ``scan_out`` pin and
runs a design repair before the timing repair (``flow/scripts/post_cts.tcl``). The repair fixed
21 slew violations with 79 buffers. Command: ``make -f flow/flow.mk KVC_BUILD=build/fix
slice-finish`` at commit 702f678, in a build folder of its own while the top of run 8 was
routing. Its results then replaced run 6's in ``build/kvc_slice``. The detailed route ended after
2,495 s with no violation.

Sign-off (``signoff run signoff/kvc_slice.toml --record``) again ends SIGNOFF OPEN, with 24
checks passing:

========================  ====================  =====================
item                      run 6                 run 9
========================  ====================  =====================
setup WNS, SS             -0.038 ns (2)         -0.023 ns (9)
hold WNS, FF              -0.007 ns (17)        -0.014 ns (34)
pins over the slew limit  171 (worst 0.59 ns)   87 (worst 0.20 ns)
port buffers              16 missing            passes
cell area                 3,758.6 um2           3,767.9 um2
hold buffers              3,191 (5.0%)          3,192 (5.0%)
IR drop                   0.56%                 0.56%
DRC, router               0, 0                  0, 0
========================  ====================  =====================

The remaining slew misses are on the inputs of the write-buffer slots' leaf clock buffers
(``clkbuf_leaf_19_u_wbuf/slot_clk[1]/A``, 0.20 ns at SS). Those are clock nets, which the design
repair leaves alone. Setup and hold still miss by a few tens of picoseconds, and were not
taken on by an ECO in this session. The scan shift simulation passed all 16 chains of the
routed netlist, and the floorplan check passed all 21 items once its chain trace followed the
repaired wire to the port through up to 16 buffers.
