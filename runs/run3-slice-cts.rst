Run 3: first clock tree of the slice (stopped in legalization)
==============================================================

Command: ``make -f flow/flow.mk KVC_BUILD=build slice-finish`` on run 2's placed slice (commit
0a0f1d8), the stock tree builder with ``SKIP_CTS_REPAIR_TIMING = 1`` and our post-tree repair
(``flow/scripts/post_cts.tcl``). This run was exploratory: the chains are not stitched yet,
so its database cannot be the final one.

The tree step split the clock into a macro tree and a register tree::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 21 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1230 sinks.

The 21 macro sinks are the eight SRAMs and the thirteen clock gates, which the builder treats
like macros. The gated registers (8 write-buffer slots of 415 flip-flops, the S1 capture and
S3 value registers, 2,156 flip-flops in all) were therefore clocked from a different tree than
the ungated ones, and repair after the tree found hold misses on nearly all of them::

  [INFO RSZ-0046] Found 2175 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2158 hold buffers.
  [ERROR DPL-0036] Detailed placement failed.

The logic strip was already at 59% after placement, and 2,158 hold buffers (about 13% of the
cells) could not be legalized (30 instances left). The design area was 12,833 um2 (87% of the
die with the SRAMs).

Diagnosis and next fix
----------------------

The hold misses come from the tree structure, not from the logic. The next run disconnects
the SRAM clock pins and the clock gates' inputs from ``core_clk`` before the tree is built and
connects them to leaves of the register tree afterwards, so that gated and ungated registers
and the SRAMs share one balanced tree, and sets the clock wire estimate to M5. Hold buffers
must then stay under 10% of the cell area, which this run would have broken.

Not reached: routing, GDS. The routed slice and the whole sign-off remain open.
