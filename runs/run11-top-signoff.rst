Run 11: the top to GDS and its first whole sign-off, a repair ECO tried on the slice
===================================================================================

This run started from run 10's build folder: the slice routed, ECO'd and finished, and the top
detailed-routed from the views of the globally routed slice. Both levels ran with 8 threads.

The top's hold ECO
------------------

From this run on, the top's ECO, finish and views stages read the routed slice's views, the ones
sign-off reads (``flow/flow.mk``). The routed slice's clock reaches its flip-flops 6 to 13 ps
earlier than the globally routed slice's, at both corners. Extracted, the routed top stood at:

======  =========  ========
corner  setup WNS  hold WNS
======  =========  ========
slow    -103.8 ps  -70.1 ps
fast    +206.5 ps  -86.0 ps
======  =========  ========

2,485 endpoints were under 4 ps of hold. The ECO took the worst 800 with four HB1xp67 cells each
(3,200 cells) and rerouted 16,586 nets. Detailed routing stopped 25 minutes in, at 70% of its
first pass with 9,005 violations::

    [ERROR DRT-1231] Pin g_return\[3\].value\[249\]$_DFF_P_/SE does not have access point

A whole reroute of the top takes about 100 minutes (run 10), which this session could not
afford, so the top's ECO now takes no endpoint (``flow/kvc_top/eco.mk``) and its hold misses are
listed. The stage still extracts the routed top and writes the list of endpoints.

Scan outputs joined to their ports
----------------------------------

A first sign-off of the finished top (its structure, equivalence and rtl checks), flat timing
and the scan shift simulation all failed on the 64 chains that pass through the slices. The
tree stage puts a buffer in front of each ``scan_out`` port, and at the top a slice's chain ends
on a net that kept the port's name. The database was right, but the written netlist joined that
net to the port again through the buffer:

.. code-block:: verilog

   BUFx4_ASAP7_75t_R kvc_portbuf_scan_out_0_ (.A(scan_out[0]), .Y(kvc_port_scan_out_0_));
   assign scan_out[0] = kvc_port_scan_out_0_;

Flat timing read the loop as an endless path (slack of -7e35 ns), and ``scripts/scan_shift.sh``
passed 32 of 96 chains, with "scan_out[0] carries no scan input sequence" on each of the others.
The top's ECO stage now renames those nets apart from their ports on the routed database
(``flow/scripts/port_nets_top.tcl``), which moves no wire. The tree stage itself was left as it
is, because the slice's stages hash it and would all run again.

A repair ECO on the slice, not taken
------------------------------------

Run 10's slice missed setup by 16 ps on two paths into the value SRAMs' address and had 103 pins
over the slew limit. ``flow/scripts/eco_repair_slice.tcl`` was written as a stage between
routing and the hold ECO, on a copy of the slice's build folder. It reads the routed database
and its extraction, and:

* moves 23 buffers and delay cells towards their loads (HB1xp67 hold cells 18 to 29 um from
  their single load, two level-3 clock buffers of the write-buffer slots 41 to 43 um from theirs,
  and repeaters up to 107 um from their load);
* takes a larger buffer for six nets whose loads are spread out (five slot clock nets and the
  scan enable net of 38 flip-flops);
* gives SLVT cells to the ten paths under 25 ps of setup, except the two cells whose output had
  under 15 ps of hold (all ten start at ``s0_key[35]``), and to one flip-flop over the limit.

After its reroute (2,084 s, no violation), setup at SS was +13.5 ps where it had been -6.7 ps,
but hold at FF was -39.5 ps on 87 endpoints, against -7.8 ps before, since the slot clocks had
moved. The hold ECO after it then stopped in detailed routing, twice, on one pin::

    [ERROR DRT-1231] Pin u_wbuf/g_slot\[0\].key\[26\]$_DFF_P_/SE does not have access point

The first time the new cells were legalized as in run 10, and the second time with a site of
padding on each side. No new cell lay within 2 um of that flip-flop, whose scan enable net was
rerouted because another of its pins was beside one. A whole reroute of the slice in the same
session, on the incremental guides, ended after 64 passes at 3,287 violations. The repair stage
stays out of the chain (``KVC_SLICE_REPAIR=1`` puts it in), the slice of run 10 stays, and its
setup and slew misses stay listed.

Sign-off of both levels
-----------------------

Commands: ``signoff run signoff/kvc_slice.toml --record`` and ``signoff run signoff/kvc_top.toml
--record``, each whole, in both modes. The slice, unchanged since run 10, came out OPEN: 25 checks
pass and slack and electrical stay open with run 10's figures. The top's first whole run on its
routed database took 2,213 s, most of it in drc. Its verdict was FAIL only because the pending
list still held rows for checks that now pass (structure, equiv, rtl, crossings, placement, grid,
routing, antenna, power, drc, lvs, corners, parasitics, record). Those rows were removed, and the
run was made again after the RTL change below, at both levels. In that run the top's power and IR
checks read the slices as zero (74.5 mW, 2.44% of drop), because the slice's own run, started
beside it, had emptied its folder; the top was run once more, alone, for the figures below. Figures (``runs/signoff.csv``):

=======================  ====================================================================
item                     kvc_top, run 11
=======================  ====================================================================
setup WNS, SS            -0.104 ns, 78 of 25,339 endpoints, TNS -4.21 ns
hold WNS                 -0.055 ns at SS (868 endpoints), -0.071 ns at FF (1,714, TNS -58.3 ns)
DRC                      0 in the judged rules, on 174 of the die's 868 windows
cell area                8,150.1 um2 besides the slices and register files
IR drop                  2.95% on VDD, 3.01% on VSS (limit 2.0%), worst inside u_slice_nw
power, workload          265.3 mW, each slice at its own run's 47.7 mW
port skew, core_clk      0.117 ns at SS (limit 0.056 ns), 479 of 1,513 port registers over
slew                     386 pins over 0.15 ns at SS, worst 0.332 ns
=======================  ====================================================================

The setup misses run from the return registers into the promotion statistics and their clock gate
enables, as at global route in run 10. The hold misses are the request inputs into the head
registers and shift paths into ``u_req_in``, which the ECO would have taken. In the first run, gate simulation failed
every test at time 0 on a check inside a slice::

    %Error: kvc_wbuf.sv:390: Assertion failed in kvc_tb.dut.u_u_slice_ne.u_wbuf.a_one_effect_way0

The top's gate simulation models the slices by their RTL, with random start values, and the slice's
checks were live before any reset. A reset-seen flag like ``kvc_merge``'s cleared the final netlist's
runs, but the synthesized netlist still failed with seed 2 three cycles in, on
``a_idle_while_clearing``: for its first four cycles the slice's internal reset is whatever the top's
two reset stages and its own started with. The slice's checks now start at the first reset seen after
four cycles (commit 944a37e, see the specification's RTL freeze), and the top's gate simulation passed
24 of 24 on the same netlists. The slice's bench, coverage and gate simulation pass on that commit too.

Flat timing and the project's checks
------------------------------------

``scripts/flat_timing.sh`` read both routed netlists and each slice's SPEF by instance:

======  ============================  ============================
corner  setup WNS (TNS)               hold WNS (TNS)
======  ============================  ============================
slow    -0.104 ns (-4.48 ns)          -0.083 ns (-26.9 ns)
fast                                  -0.074 ns (-62.2 ns)
======  ============================  ============================

Across the slice boundaries the worst setup path is a slice chain's last flip-flop to its
``scan_out`` port in mode func (-0.046 ns, ``u_slice_nw``), and the worst hold path runs from
``u_slice_ne``'s ``sres_version`` into the top's return register (-0.033 ns). The first flat run,
before the scan output nets were renamed, read -7e35 ns on every slice chain.

On the routed top, ``scripts/scan_shift.sh`` passed 96 of 96 chains (461 s), chain 76 with its
lock-up latch from ``axil_aclk`` to ``core_clk`` included (the ``axil_aclk`` leaves' mean is 22 ps
after ``core_clk``'s at SS and 15 ps before it at FF),
``scripts/check_floorplan.sh`` passed 25 of 25 items and ``scripts/check_targets.sh`` 9 of 9:

==========================  =================================================
item                        kvc_top, run 11
==========================  =================================================
hold-buffer area            6.50% (9,059 buffers), 5.48% with the four slices
SLVT cells                  10.11%, 9.55% with the four slices
scan chains                 96, 358 to 368 flip-flops, longest/shortest 1.028
channel between slices      5.022 um
core_clk insertion, SS      0.670 ns mean, 0.591 to 0.807 ns (skew 216 ps)
axil_aclk insertion, SS     0.692 ns mean, skew 15 ps
==========================  =================================================

``check_targets.sh`` also reported 1,008 drivers without parasitics in the top's SPEF, which was
not looked into.

What was not run
----------------

The top's hold ECO, and with it any hold repair of the routed top, did not run. The slice's
repair was not judged by sign-off. The repair script repeats the hold ECO's neighbour reroute
rather than sharing it, since changing the hold ECO's script reruns both levels' ECOs.
