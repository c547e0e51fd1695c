Run 6: the slice's clock tree, from 3,800 hold buffers to 1,115
=================================================================

Runs 3 and 4 stopped in hold repair, so this run began by sorting the hold endpoints by
kind before any repair. We built the tree on the placed slice in a scratch session, read the
constraints again, and counted every negative hold slack by pin. These trials used the
placement of run 5 and placement parasitics, and none of them repaired anything. The first row
used BUFx24 for the tree and the others BUFx12.

=====================================================  ============  =====  =====  ========  ============  =========
tree                                                   SRAM clock    flop   flop   SRAM      hold TNS      setup WNS
                                                       (slow, mean)  D      SI     data      (ns)          (ns)
=====================================================  ============  =====  =====  ========  ============  =========
run 4: SRAM clocks on the nearest register leaf        547 ps        571    2,627  814       -191.8        not read
stock macro tree, BUFx12                               449 ps        729    2,125  584       -77.2         -0.093
chains restitched leaf by leaf                         449 ps        720    582    580       -52.6         -0.099
port registers on a branch of their own                426 ps        580    604    398       -35.2         -0.084
SRAMs on a branch of their own, a buffer at each pin   352 ps        547    589    200       -17.8         -0.080
=====================================================  ============  =====  =====  ========  ============  =========

Three causes showed up.

1. The SRAM clock pins. Hung on a register leaf (run 4) they made its wire long, and the SRAMs were
   clocked 140 ps after their flip-flops. Left on the tree builder's macro tree they came 70 ps
   after the write-buffer registers that drive their data pins, and each of those pins needs
   50 ps of hold (55 with the derate for a typical-only view).
2. The scan chains. Stitched by location, a chain changed clock leaf at most links, and
   2,100 shift paths crossed leaves that were up to 150 ps apart.
3. The registers that capture the request. The input budgets count from the mean clock
   arrival, and the builder put the 417 request registers on the late end of the ungated tree,
   at 381 to 470 ps against a mean of 386 ps (slow corner). Every request bit missed hold by up
   to 140 ps and took a string of buffers::

     Startpoint: sreq_key[71] (input port clocked by core_clk)
     Endpoint: s0_key[71]$_DFF_P_
       47.2  386.1 ^ clkbuf_3_0__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
      112.4  498.5 ^ clkbuf_leaf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)

The fixes are in the tree stage:

- ``flow/scripts/pre_cts.tcl`` puts the request registers and the SRAM clock pins each behind a
  buffer of their own before the tree is built. The builder then balances both groups as it
  balances the clock gates' branches. The request registers came to 361 to 375 ps, around the mean.
- ``flow/scripts/macro_clock_buffers.tcl`` gives each SRAM clock pin a buffer two microns away.
  The SRAMs' branch had driven up to four 25 fF pins from one leaf, at up to 160 ps of slew.
  Their slew is now 27 to 29 ps (slow corner).
- ``flow/scripts/post_cts.tcl`` restitches the chains leaf by leaf, with the same 16 lengths.
- The tree uses BUFx12 alone (``CTS_ARGS`` in ``flow/kvc_slice/backend.mk``). With BUFx24 alone
  it had 888 buffers and no better skew.

In the flow the results were as follows. Each line is a rerun of the tree stage
(``make -f flow/flow.mk slice-cts``), and the last one is the committed state:

====================================================================  =========  ============  ==========================================
tree stage                                                            hold       hold          result
                                                                      endpoints  buffers
====================================================================  =========  ============  ==========================================
chains by leaf, hold delay cells HB1 to HB4 allowed                   2,785      3,800         legalization failed on 52 cells
plus the port registers' branch                                       2,341      509 and 276   legalization failed on 64 cells; setup
                                                                                 resized       -0.540 ns from strings of HB4xp67
no HB cells, macro sinks clustered by two                             2,584      3,588         stopped, too many buffers
plus the SRAMs' branch and pin buffers, HB1xp67 only                  2,071      1,115         setup -0.093 ns, hold +0.006 ns
====================================================================  =========  ============  ==========================================

The HB4xp67 delay cells took 250 ps a stage at the slow corner. Hold repair put them on the
write-data pins of the SRAMs, which are also the end of the longest setup paths, so only
HB1xp67 is let back in. The logic strip below the SRAM row is nearly full, and the last
legalization needed a reach of 81 um (``detailed_placement -max_displacement {1500 200}``).

Tried and dropped, each measured in the same way:

- Upsizing tree buffers that drive ten or more branches. The west leaves stayed at 465 ps,
  because the delay is in the wire.
- Sink clusters of 20 um at most, clusters of 10 or 12 sinks, a buffer every 20 um, and
  ``-balance_levels``. Hold TNS came to between -38 and -68 ns, and none of these was better than the stock settings.
- Macro sinks clustered one by one. The tree builder crashed (signal 11 in ``writeClockNetsToDb``).
- Moving late leaf buffers up their branch. The upper net took the load, and the other
  leaves became later.

Global routing and detailed routing
-----------------------------------

The first global route of the tree stage's result had no overflow, but the stock repair after it
added 360 buffers for 222 slew violations, and legalizing them failed in the logic strip
(``DPL-0036``). With the longer reach the legalizer moved enough cells to add 9 to 13% of wire,
the incremental reroute ran 25 minutes without ending, and a new global route needed more than
20 extra iterations. Both were stopped. The slice now goes to routing with no repair at global
route (``flow/kvc_slice/route.mk``). That route had no overflow (42.5% of the tracks in use).

The first detailed route stopped in its first pass with ``DRT-0255`` at SRAM pins, after
``DRT-0418`` on every SRAM pin (no pin on the routing grid). The fakeram pins are 24 nm squares
on M4, in phase with the macro's origin, and the macros stood 18 nm off the M4 tracks. With each
macro's y taken down to a multiple of 48 nm (``flow/scripts/floorplan_slice.tcl``), the route
ended after 2,537 s with no violation (9,911 after the first pass, 1,704 after the second).
The slice was then filled and streamed to GDS.

Routed figures (``make -f flow/flow.mk slice-finish``, commit 129eca5):

======================================================  =====================
item                                                    figure
======================================================  =====================
router violations                                       0
setup WNS / TNS, slow corner (flow's SPEF)              -0.038 / -0.075 ns
hold WNS / TNS, fast corner (flow's SPEF)               -0.007 / -0.035 ns
cells (taps and fill excluded)                          21,928
standard-cell area                                      3,758.6 um2
hold buffers                                            3,191 cells, 189.0 um2 (5.0%)
SLVT cells                                              2,020 (9.2%)
clock insertion, slow corner (earliest, mean, latest)   286, 337, 382 ps
clock skew at the flip-flops, slow / fast corner        95 / 81 ps
SRAM clock pins, slow corner                            321 to 330 ps
======================================================  =====================

The timing lines come from ``flow/scripts/report_final.tcl`` and the rest from
``scripts/check_targets.sh`` on ``6_final.odb`` with ``6_final.spef``. Sign-off's own figures
are in the runs table and ``runs/signoff.csv``.

Left open after this run:

- Setup misses by 38 ps on two paths from the write buffer's keys to the value SRAMs' addresses.
  At global route the worst path was the drain select to the SRAMs' write data, at -0.385 ns.
  The specification (RTL freeze) records the RTL change that this calls for.
- Hold misses by 7 ps on 17 shift paths between write-buffer slots.
- The chains are restitched after the tree, so the last flip-flop of each chain drives its
  ``scan_out`` pin directly. Sign-off finds 171 pins over the slew limit, up to 0.59 ns on
  ``scan_out[2]``, and no buffer at the 16 ports. The tree stage needs a buffer at each
  ``scan_out`` and a design repair after the restitch. It was not run in this session.
