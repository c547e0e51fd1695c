Run 15: the top's hold and transition ECO on run 14's routed top
================================================================

Run 14's top missed hold on 96 endpoints at SS (-0.034 ns), 30 at TT and 36 at FF, had 3 pins
over the slew limit, and one M3 corner-spacing marker that sign-off's deck found where the
router had none. Its ECO had swapped 459 cells to a slower threshold voltage and then listed
47 endpoints for delay cells, against the 96 that sign-off saw under zero at SS alone.

Cause of the short list
-----------------------

After the swaps, ``flow/scripts/eco_hold.tcl`` listed each endpoint again with its pin's
``slack_min`` property. In this OpenROAD that property read -15.1 ps at worst, while the paths
in the same session read -34.0 ps at SS (``u_merge/g_store[7].entry_data[140]`` SI from
``u_merge/rsp_valid``, a neighbour in the scan chain whose clock arrives late at SS). The
missing endpoints were the SS ones.

Fix
---

The top takes its own list and edit (``flow/scripts/eco_top.tcl``, commit a81c939), after
``eco_hold.tcl`` has extracted, analysed and swapped:

* ``relist`` lists every endpoint under 4 ps at any corner from the paths, as the analysis
  does, and gives it up to four HB1xp67 delay cells at 10 ps each at FF, as far as setup
  through the same pin keeps 40 ps plus 30 ps a cell at the worst corner;
* a transition driver whose violating load stands more than 40 um away gets a BUFx4 halfway to
  that load (run 14's ``wire5008``, a BUFx16f, drove ``kvc_portbuf_scan_out_3_/A`` 131 um away),
  and otherwise the next size of its cell;
* the two nets of the M3 marker (``net20411`` and ``u_req_in/_0112_``) are rerouted
  (``KVC_TOP_ECO_REROUTE_NETS`` in ``flow/kvc_top/eco.mk``).

The slice's ECO keeps ``eco_hold.tcl`` as run 13c signed it off.

::

    eco_top: swapped database: slow setup 27.9 hold -34.0, fast setup 275.7 hold -7.6 ps
    eco_top: 256 endpoints under 4.0 ps, 256 listed, 0 left
    eco_top: 256 endpoints, 290 delay cells
    eco_top: slew driver wire5008/Y (BUFx16f_ASAP7_75t_SL): kvc_eco_slew_131360 halfway to kvc_portbuf_scan_out_3_/A (130.8 um) at 239.4 164.7
    eco_top: slew driver place15833/Y (BUFx3_ASAP7_75t_SL): kvc_eco_slew_231361 halfway to place15832/A (59.2 um) at 145.2 166.5
    eco_top: slew driver place15833/Y (BUFx3_ASAP7_75t_SL): kvc_eco_slew_331362 halfway to u_slice_ne/sreq_key[60] (62.7 um) at 146.0 167.4
    eco_reroute: 44 nets split on a pin
    eco_reroute: 7350 nets to reroute

Of the 256 endpoints, 104 were under zero; 227 took one delay cell, 26 two, one three and two
four. Legalizing the new cells moved them 5.2 um at most.

Routing
-------

The incremental detailed route of 7,350 nets took 3 h 11 min at 12 threads (the machine ran
the slice's revision B ECO and sign-off beside it), and the whole ECO stage 13,115 s:

==========  ======  =====  =====  =====  =====  =====  =====  =====
iteration   0       1      2      3      4      5      6      7
==========  ======  =====  =====  =====  =====  =====  =====  =====
violations  14,078  3,378  3,007  51     5      4      4      0
==========  ======  =====  =====  =====  =====  =====  =====  =====

558,138 um of wire (run 14: 557,918 um).

Sign-off
--------

The whole sign-off of the finished top (``signoff run signoff/kvc_top.toml --record -j 8``,
flow of commit a81c939, with the slice's revision A signed off again on its unchanged layout as
the level below) ended SIGNOFF FAIL with 24 checks passed. slack, electrical, routing and drc
failed only because nothing failed under their pending rows any more, which were removed with
``top_hold_eco``. ir stays open on run 14's grid. With the rows brought to this run, the same
results read SIGNOFF OPEN on ir alone.

==============================  ========================  ========================
figure                          run 14                    run 15
==============================  ========================  ========================
setup WNS SS, func / shift      +0.024 / met              +0.022 / +4.578 ns
hold WNS SS / TT / FF           -0.034 / -0.018 /         +0.0033 / +0.0038 /
                                -0.0087 ns                +0.0020 ns
hold endpoints under zero, SS   96                        0
pins over 0.15 ns, SS           3                         0
sign-off DRC (judged rules)     1 (M3.S.6)                0
router violations               0                         0
IR drop VDD / VSS               2.27 / 2.46%              2.27 / 2.46%
cell area                       8,414.0 um2               8,431.2 um2
wire                            557,918 um                558,138 um
power, workload                 271.2 mW                  271.2 mW
==============================  ========================  ========================

Own scripts on the same layout: ``scripts/flat_timing.sh`` meets hold at SS (+0.003 ns) and FF
(+0.001 ns) and misses setup by 0.008 ns at SS in func on one path, ``u_slice_nw``'s
write-buffer scan register ``g_slot[1].value[121]`` to the top port ``scan_out[2]`` (unchanged
from run 14, and met by sign-off through the slice's Liberty). ``scripts/check_targets.sh``
passes hold-buffer area (6.86% by the tree stage's ``hold*`` cells, which leave out the ECO's
290 delay cells) and SLVT share (9.80%), and fails core_clk
skew at 156.4 ps at SS and 80.1 ps at FF against 50 ps. ``scripts/check_floorplan.sh`` still
fails the register-file row of this layout (bank 7 at x = 155.6 um).
