Run 8: the top's clock tree and global route (detailed route not finished)
===========================================================================

Command: ``make -f flow/flow.mk KVC_SLICE_VIEWS_FROM=grt top-finish`` at commit 129eca5. The top
was built from views of the globally routed slice of run 6, written one corner a session, so that
its layout could start while the slice was in detailed routing. These views carry the slice's
clock insertion as its clock tree path (266 ps minimum at the slow corner).

The tree stage uses the slice's scheme (``flow/kvc_top/backend.mk``). Two registers that capture
``core_clk`` inputs and 53 that capture ``axil_aclk`` inputs went onto branches of their own.
The request registers sit behind clock gates and so were already on gated branches. The 16
register-file clock pins (``wclk`` and ``rclk``) went onto a branch of their own, each with a
buffer at its pin. The top's 32 chains were restitched by leaf (358 and 359 flip-flops, one
lock-up latch), and hold repair inserted 1,793 buffers for 6,180 endpoints. Global routing had
no overflow (33% of the tracks in use, M2 43%, M4 42%), which confirms the band of run 7 after
the tree.

Timing at global route (``flow/scripts/report_placed.tcl`` with ``KVC_REPORT_STAGE=5_1_grt``,
func mode) is far from closed:

======  =========  =========  ========  ========
corner  setup WNS  setup TNS  hold WNS  hold TNS
======  =========  =========  ========  ========
slow    -0.290 ns  -22.94 ns  -0.442    -80.72
fast    +0.245 ns  0          -0.308    -154.64
======  =========  =========  ========  ========

Two causes show in the worst paths::

  Startpoint: scan_lockup_75_0
  Endpoint: u_req_in/stat_stall_cycles[10]$_SDFFE_PN0P_
        -441.6   slack (VIOLATED)

  Startpoint: u_merge/rsp_hit$_DFF_P_
   38.8  430.4 ^ clkbuf_leaf_18_core_clk/Y (BUFx12_ASAP7_75t_L)
   39.8  772.8 ^ clkbuf_leaf_9_core_clk/Y (BUFx12_ASAP7_75t_L)
        -178.8   slack (VIOLATED)

1. The lock-up latch is clocked by the launching ``axil_aclk`` flip-flop's clock and is
   transparent while that clock is low. Since ``axil_aclk`` is ``core_clk`` divided by two, its
   falling edge coincides with a rising edge of ``core_clk``, so the latch opens just as the next
   ``core_clk`` flip-flop samples. A latch transparent in the low phase of ``core_clk``, the
   capturing clock, gives half a core cycle of hold instead. This is a change to
   ``flow/scripts/scan_stitch_top.tcl``.
2. The top's register leaves spread from about 430 to 770 ps (slow corner). Setup misses
   (-0.290 ns) are on the sketch-estimate paths into the promotion statistics. The balance
   against the slices' clock tree path is to be read from the tree builder's log and from flat
   timing before the next run.

The detailed route started at 04:45. After its first pass it had 25,678 violations, against
9,911 on the whole slice. It was still running when this record was written, so this run gives
no routed database, GDS, sign-off run or flat timing of the top.

Run 9 of the top, to global route only (``make -f flow/flow.mk KVC_BUILD=build/fix
KVC_SLICE_VIEWS_FROM=grt top-grt`` at commit 702f678, with the latch on ``core_clk``), shows that
the latch's clock was not the cause:

======  =========  =========  ========  ========
corner  setup WNS  setup TNS  hold WNS  hold TNS
======  =========  =========  ========  ========
slow    -0.333 ns  -23.66 ns  -0.449    -123.05
fast    +0.200 ns  0          -0.304    -200.02
======  =========  =========  ========  ========

::

  Startpoint: u_axil/sketch_index[7]$_SDFFE_PN0P_
  Endpoint: scan_lockup_75_0 (negative level-sensitive latch clocked by core_clk)
        -449.4   slack (VIOLATED)

A latch that is open while ``core_clk`` is low closes on the rising edge, so its hold check is
that of a flip-flop. It still misses by 0.45 ns, which puts the cause in the two trees. The
builder balances ``axil_aclk`` (155 flip-flops) and ``core_clk`` separately, and nothing matches
their insertion delays. Every functional path between the two clocks is exposed in the same way.
The next run needs the ``axil_aclk`` tree delayed to the ``core_clk`` mean. Hold repair inserted
1,199 buffers in this run and global routing again had no overflow.
