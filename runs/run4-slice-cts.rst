Run 4: slice clock tree with the SRAM clocks taken off the root (stopped in hold repair)
=====================================================================================

Command: ``make -f flow/flow.mk KVC_BUILD=build slice-finish`` after run 3, with
``flow/scripts/pre_cts.tcl`` taking the eight SRAM clock pins off ``core_clk`` before the tree
and ``flow/scripts/post_cts.tcl`` hanging each on the nearest register leaf afterwards.
Exploratory, as run 3.

The macro tree did not go away::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 13 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1230 sinks.

The 13 remaining macro sinks are the clock gates, so the gated registers (2,156 flip-flops
behind 13 gates) are still balanced apart from the 1,230 ungated ones. Hold repair then ran
out of buffers (``RSZ-0060``) and the stage stopped. The run also showed a fault of our own:
``post_cts.tcl`` hung SRAM clocks on leaves behind write-buffer slot gates
(``clknet_leaf_15_u_wbuf/slot_clk[6]``), which would clock an SRAM only when that slot loads.
The script now takes only leaves of the ungated tree.

A second cause is likely and was not measured in these runs: every SRAM input pin needs 50 ps
of hold (55 ps with the 10% derate), and the slice drives 912 of them from flip-flops on the
same tree, which alone can call for more than 2,000 hold buffers. Clocking the SRAMs from a
leaf early in the tree turns that into setup margin at the SRAM inputs, which have +48 ps at
placement, and gives the same back on the SRAM outputs.

Next: report the hold endpoints by kind before repair, put the clock gates on the register
tree as well (build the tree with the gates'
outputs as the nets to balance, or give the builder the gated nets with ``-clk_nets``), and
compare the arrival spread of gated and ungated registers before repair. Not reached:
routing, GDS.
