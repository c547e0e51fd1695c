# Runs

| run | commit | level | stage reached | setup WNS (ns) | setup TNS (ns) | hold WNS (ns) | overflow | DRC | cell area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | c6b9215 | kvc_slice | detailed placement | +0.048 | 0.000 | +0.015 | not routed | not routed | 3,409 | run1-placement.rst |
| 1 | c6b9215 | kvc_top | detailed placement | -0.131 | -0.315 | +0.017 | not routed | not routed | 7,684 | run1-placement.rst |
| 2 | 71302c0 | kvc_slice | detailed placement | +0.048 | 0.000 | +0.015 | not routed | not routed | 3,409 | run2-placement.rst |
| 2 | 71302c0 | kvc_top | detailed placement, global route of the placed top | +0.171 | 0.000 | +0.015 | 13,562 (5 iterations) | not routed | 7,281 | run2-placement.rst |
| 3 | 0a0f1d8 | kvc_slice | clock tree, stopped in legalization (2,158 hold buffers) | | | | | not routed | 12,833 design | run3-slice-cts.rst |
| 4 | 094d68a | kvc_slice | clock tree, stopped in hold repair (RSZ-0060) | | | | | not routed | | run4-slice-cts.rst |
| 5 | fb4f382 | kvc_slice | detailed placement, chains stitched | +0.047 | 0.000 | -0.006 | | not routed | | run5-scan-stitch.rst |
| 5 | fb4f382 | kvc_top | detailed placement | +0.185 | 0.000 | +0.016 | | not routed | | run5-scan-stitch.rst |

Timing: slow corner, `func`, estimated parasitics, ideal clocks (`flow/scripts/report_placed.tcl`).

Cell area is the flow's placed design area less the macros: 9,129 um2 of SRAMs in a slice, and four slice outlines plus eight register files (63,318 um2) at the top.
