Run 1: first placement of both levels
=====================================

Commands: ``make -f flow/flow.mk KVC_BUILD=build top-place`` (slice synthesis, floorplan,
placement and views, then the top), then ``flow/scripts/report_placed.tcl`` on each placed
database. RTL and flow as of commit c6b9215, 4 threads, fixed seed.

Results
-------

============  ===============  ================  ===========  ==========  ===========
level         cells (synth)    cells (placed)    setup WNS    setup TNS   hold WNS
============  ===============  ================  ===========  ==========  ===========
kvc_slice     15,190           17,373            +0.048 ns    0.000 ns    +0.015 ns
kvc_top       40,962           51,334 with taps  -0.131 ns    -0.315 ns   +0.017 ns
============  ===============  ================  ===========  ==========  ===========

Timing is at the slow corner in ``func`` with scan flip-flops, clock gates, 5% derates,
30 ps setup uncertainty, estimated parasitics and ideal clocks. The slice's cell count
is the scan netlist at the floorplan (the specification's utilization basis gives
55.63%); placement repair added about 2,200 cells and took it to 59.4%.

Top misses
----------

Every failing top path started at ``u_merge/stage_slice[6][0]``, the slice number of the
in-flight record, and ran through a chain of 20 buffers across the band into the 282-bit
pick multiplexer (``runs/excerpts/kvc_top_placed_run1.txt``)::

   0.0    0.0 ^ u_merge/stage_slice[6][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  ...
  1188.9   data arrival time
  -131.2   slack (VIOLATED)

One select register cannot drive 282 bits of four-input multiplexers spread over the east
band in one cycle. Only the recorded slice returns in any cycle (the merge unit asserts it),
so the pick became an AND-OR gated by each return register's own valid, which lies beside
its data. The record's slice number is now only used by the assertion.

Floorplan check
---------------

``scripts/check_floorplan.sh`` passed every floorplan item at both levels except one:
6,156 supply pins in the slice and 19,074 at the top were open. They belong to the buffers
that placement repair inserts; the stock flow connects them only in its final report. The
place stage now ends with ``global_connect`` (``flow/scripts/post_detail_place.tcl``).
This was also the check's first failure on a real input.

Not checked in this run: clock trees, routing, anything past placement.
