Run 13: the top's global route, where it overflows
===================================================

Run 12's top did not converge in global routing (79 extra iterations, stopped after about an
hour) with three changes at once: M7 straps of 0.544 um every 5.4 um, the clock-gate copies
(``KVC_ICG_CLONE_SINKS`` = 32) and 8,331 hold buffers from the tree stage. This run rebuilt
the top from the run 13a slice views (commit f189f16, 12 threads) with the committed grid of
0.288 um straps every 5.4 um, and then judged one change at global route before any detailed
routing.

Committed grid and gate copies
------------------------------

Synthesis took 164 s, the floorplan 218 s, placement 1,177 s and the tree stage 1,363 s. The
tree stage's setup repair met the 38 gating checks on the promotion gates' copies (-33.1 ps to
+1.9 ps), and its hold repair found 6,099 endpoints (worst -126 ps, ``u_axil/read_word[6]``
SI) and put in 6,373 hold buffers; the database had 10,045 cells named ``hold*`` in all::

    clock_balance: core_clk, slow, after   11329 sinks, min 612.1 mean 734.1 max 760.5 ps
    clock_balance: axil_aclk, slow, after    155 sinks, min 741.3 mean 744.3 max 746.9 ps
    clock_balance:   axil_aclk   32 buffers   593.0 ps

Global routing again ran its 30 extra iterations and started a second and a third round,
switching off the non-default rule of four clock nets (``GRT-0273``, all copies of
``u_req_in`` gates). It was stopped during the third round, before repair after global route.

Where the overflow is
---------------------

The router's congestion reports (``congestion-N.rpt``, every five iterations) were counted by
location. In run 12's report after 25 iterations, 14,837 of 16,090 overflow units lay west of
x = 80 um between y = 130 and 230 um, and 11,034 over the slices' outlines, where the slices'
abstract leaves no horizontal track (capacity 0). The nets named most are the request inputs
(``req_wdata``: 6,184 entries, ``req_key``: 3,996).

The request, AXI-Lite and scan inputs all enter on the west edge within the band (y = 104 to
167 um), and the request inputs between y = 139.9 and 167.2 um. The register-file row began
20 um from the west edge and spans y = 118.9 to 152.5 um, so those nets, the request
registers, the hash and their hold buffers share a strip 20 um wide and the 15.7 um corridor
above the first register file. Of the 10,045 hold buffers, 2,690 stood within 40 um of the
west edge between y = 140 and 170 um. Their loads were scan inputs (about 2,350, most in
``u_merge`` and ``u_promote``), D pins (about 1,570) and gate inputs (about 2,200).

Without gate copies (E1)
------------------------

The same placement went through the tree stage and global routing again with
``KVC_ICG_CLONE_SINKS`` = 100000 (no copies), 6 threads, in a scratch folder:

==========================  ======================  ======================
                            copies (run 13)         no copies (E1)
==========================  ======================  ======================
core_clk sinks, slow        612 / 734 / 761 ps      515 / 636 / 736 ps
gating checks before        -33.1 ps, 38 endpoints  5 endpoints
repair, after               +1.9 ps                 +7.5 ps
hold endpoints, buffers     6,099; 6,373            5,471; 8,919
overflow, iterations 5 to   run 12: 10,918, 7,553,  5,935, 5,237, 6,018,
25 (congestion reports)     8,934, 7,029, 16,090    5,329, 7,698
share west of x = 80 um     99.9%                   99.97%
==========================  ======================  ======================

(Run 12's column had the wider M7 straps as well.) Without copies the overflow halves but
stays, all of it in the same west strip: at 20 iterations 5,325 of 5,329 units lay west of
x = 25 um, between y = 135 and 185 um. E1 was stopped in its 26th extra iteration. The
copies narrow the register spread (148 ps against 221 ps at SS) and stay.

The fix taken into the next run
-------------------------------

``flow/scripts/floorplan_top.tcl`` now starts the register-file row ``KVC_REGFILE_WEST`` um
from the west edge, 50 um in ``flow/kvc_top/config.mk``, so that the inputs, the request
registers and their hold buffers have 50 um of the band's full height before the first
register file. The row then ends at about x = 164 um, across the channel between the slices.

The top with the register files 50 um from the west edge
--------------------------------------------------------

The top was built again from synthesis with that floorplan (commit 61fd54f, 12 threads, the
run 13b slice views). Synthesis took 134 s, the floorplan 239 s, placement 1,430 s and the tree
stage 1,330 s. The tree stage copied the same 36 gates into 237, met the 72 gating checks that
missed before its repair (+7.6 ps at placement parasitics), repaired hold on 5,933 endpoints with
9,917 buffers (10,493 cells named ``hold*`` in the database), and balanced:

    clock_balance: core_clk, slow, after   11329 sinks, min 616.4 mean 733.8 max 779.5 ps
    clock_balance: core_clk, fast, after   11329 sinks, min 328.2 mean 388.6 max 419.6 ps
    clock_balance: axil_aclk, slow, after    155 sinks, min 726.6 mean 728.4 max 729.8 ps
    clock_balance:   axil_aclk   31 buffers   574.8 ps

Global routing (25 minutes, 30 congestion iterations) left the west strip without overflow
from the fifth iteration on:

==============  =====  =====  =====  =====  =====  =====  =====
iteration       5      10     15     20     25     30     end
==============  =====  =====  =====  =====  =====  =====  =====
overflow units  320    66     35     15     16     9      7
west strip      16     0      0      0      0      0      0
==============  =====  =====  =====  =====  =====  =====  =====

The seven units left (one each) lie in the columns x = 141.4 and 157.9 um between y = 104.9
and 153.3 um, over the last pair of register files, which now reach x = 164 um, past the
channel between the slices. The flow stops on any overflow (``GRT-0116``), so the stage failed.
Since the overflow was still falling, ``flow/kvc_top/route.mk`` now gives the top 60
iterations, and the global route was started again from the same tree stage; moving the row's
east end back west of the channel (a west strip of about 35 um) is the next step if that does
not converge. The top's repair after global route, detailed routing and sign-off have not run
on this floorplan.

With 60 iterations the global route converged: no overflow after 32 iterations (1,127 s, pin
access 315 s), 38.6% of the resources in use, M2 52%, M7 6%. The repair after global route
(``flow/scripts/post_grt_top.tcl``) then took 3,254 s, 2,670 s of it in ``repair_design``, and
ended with::

    worst slack max -1612.1
    worst slack min -82.6

(ps, global-route parasitics). A setup miss of 1.6 ns is not "timing nearly met", so the
detailed route that the make target had started was stopped at once. The path behind the
-1.6 ns was not read in this session; the database is ``5_1_grt.odb`` of the top's build.
