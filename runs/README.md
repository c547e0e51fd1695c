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
| 6 | 129eca5 | kvc_slice | GDS, whole sign-off (SIGNOFF OPEN) | -0.038 | -0.075 | -0.007 | 0 | 0 | 3,759 | run6-slice-clock-tree.rst |
| 7 | 7e1bd42 | kvc_top | detailed placement, global route of the placed top | +0.127 | 0.000 | -0.020 | 0 (30 iterations) | not routed | | run7-top-band.rst |
| 8 | 129eca5 | kvc_top | global route, detailed route unfinished | -0.290 (GR) | -22.94 (GR) | -0.308 (GR, FF) | 0 | 25,678 after the first pass | 8,192 | run8-top-clock-tree.rst |
| 9 | 702f678 | kvc_slice | GDS, whole sign-off (SIGNOFF OPEN) | -0.023 | -0.119 | -0.014 | 0 | 0 | 3,768 | run9-slice-scan-outputs.rst |
| 9 | 702f678 | kvc_top | global route | -0.333 (GR) | -23.66 (GR) | -0.304 (GR, FF) | 0 | not routed | | run8-top-clock-tree.rst |
| 10 | 8183f01 | kvc_slice | GDS, hold ECO, whole sign-off (SIGNOFF FAIL on a stale pending row, else OPEN) | -0.016 | -0.032 (sign-off) | +0.0004 | 0 | 0 | 3,767 | run10-both-levels.rst |
| 10 | 96e149a | kvc_top | detailed route, 0 violations | -0.135 (GR) | -6.43 (GR) | -0.095 (GR, FF) | 0 | 0 router violations | | run10-both-levels.rst |
| 11 | 944a37e | kvc_slice | run 10's GDS, whole sign-off again (SIGNOFF OPEN); repair ECO on a copy, not taken | -0.016 | -0.032 (sign-off) | +0.0004 | 0 | 0 | 3,767 | run11-top-signoff.rst |
| 11 | 944a37e | kvc_top | GDS without hold ECO (layout of fb2ac57), whole sign-off (SIGNOFF OPEN), flat timing | -0.104 | -4.21 (sign-off) | -0.071 (FF) | 0 | 0 | 8,150 | run11-top-signoff.rst |
| 12 | 84c3724 | kvc_slice | run 11's flow rebuilt: GDS without hold ECO, whole sign-off (SIGNOFF OPEN) | +0.001 | 0.000 (sign-off) | -0.033 (FF) | 0 | 0 | 3,780 | run12-top-tree.rst |
| 12 | 207d092 | kvc_slice | closure flow: detailed route, 0 violations; hold ECO of 38 cells stopped with DRT-1231 | +0.030 (flow SPEF) | | -0.0018 (flow SPEF, FF) | 0 | 0 router violations | | run12-slice-closure.rst |
| 13 | f189f16 | kvc_slice | swap ECO on run 12's routed slice (no wire change), GDS, whole sign-off (13a: SIGNOFF FAIL on a stale pending row, else OPEN on 3 slew pins) | +0.030 | 0.000 (sign-off) | +0.008 (FF) | 0 | 0 | 3,762 | run13-slice-signoff.rst |
| 13 | baeb84c | kvc_slice | swap ECO and transition edit (2 cells, 157 nets rerouted to 0 violations), GDS, whole sign-off (13c: SIGNOFF PASS) | +0.030 | 0.000 (sign-off) | +0.008 (FF) | 0 | 0 | 3,762 | run13-slice-signoff.rst |
| 13 | f189f16 | kvc_top | tree stage, global route stopped in its third round of iterations; E1 without gate copies likewise | | | | 5,000 to 16,000 units, 99.9% in the 20 um west strip | not routed | | run13-top-congestion.rst |
| 13 | 61fd54f | kvc_top | register files 50 um from the west edge: tree stage, global route ended with 7 units after 30 iterations (GRT-0116) | | | | 320 to 7 | not routed | | run13-top-congestion.rst |
| 13 | 1f7ee36 | kvc_top | same tree stage, 60 iterations: global route with no overflow; repair after it left setup -1.612 ns (GR), detailed route stopped | -1.612 (GR) | | -0.083 (GR) | 0 (32 iterations) | not routed | | run13-top-congestion.rst |
| 13 | 61fd54f | kvc_slice_revb | revision B ECO (155 cells added, 7 resized), GDS, whole sign-off (SIGNOFF FAIL: slack, electrical, goals) | -0.215 | -6.09 (sign-off) | | 0 | 0 | | run13-slice-signoff.rst |
| 14 | 1883c35 | kvc_top | run 13's tree stage, global route with 10% adjustment on M4 to M7 (no overflow after 3 iterations, repair met setup), detailed route to 0 violations in 11,531 s | +0.014 (GR) | | -0.031 (GR) | 0 (3 iterations) | 0 router violations | | run14-top.rst |
| 14 | 9195a5f | kvc_top | ECO of 459 threshold-voltage swaps, GDS, whole sign-off (SIGNOFF FAIL on three stale pending rows and one M3 spacing marker; open: ir, slack, electrical), flat timing | +0.024 | 0.000 (sign-off) | -0.034 (SS), -0.0087 (FF) | 0 | 1 (M3.S.6) | 8,414 | run14-top.rst |
| 14 | b695783 | kvc_slice_revb | revision B second attempt (272 cells added, 12 resized, 9 moved, 474 nets rerouted), GDS, whole sign-off (SIGNOFF OPEN, 26 passed: slack, electrical, goals) | +0.0044 | 0.000 (sign-off) | -0.00019 (FF) | 0 | 0 | | run14-slice-revb.rst |
| 15 | 8ed654a | kvc_slice_revb | revision B third attempt (350 cells added, 12 resized, 9 moved, 624 nets rerouted), GDS, whole sign-off (SIGNOFF PASS, 29 passed) | +0.0125 | 0.000 (sign-off) | +0.0029 (FF) | 0 | 0 | 3,800 | run15-slice-revb.rst |
| 15 | 8ed654a | kvc_slice | run 13c's layout signed off again after its sign-off folder was emptied (SIGNOFF PASS) | +0.030 | 0.000 (sign-off) | +0.008 (FF) | 0 | 0 | 3,762 | run15-slice-revb.rst |
| 15 | a81c939 | kvc_top | ECO of 290 delay cells and 3 repeaters on run 14's top (7,350 nets rerouted to 0 violations), GDS, whole sign-off (SIGNOFF FAIL on four stale pending rows, else OPEN on IR drop), flat timing | +0.022 | 0.000 (sign-off) | +0.0020 (FF), +0.0033 (SS) | 0 | 0 | 8,431 | run15-top-eco.rst |
| 15 | 58e65f3 | kvc_top | scratch builds of the next floorplan and grid to global route: row at 36 um overflowed (3,079 units after 60 iterations); row at 50 um with 8 um channels routed globally with no overflow after 9 iterations | -0.029 (GR) | -0.086 (GR) | -0.057 (GR, FF) | 0 (9 iterations) | not routed | | run15-top-grid.rst |
| 16 | 58e65f3 | kvc_top | rebuilt on the 2.7 um M7 grid and the shortened register-file row: detailed route to 0 violations in 11,874 s; ECO stopped in its swaps (2,487 endpoints under 8 ps, more than it takes); not finished or signed off | -0.0094 (flow SPEF) | -0.0094 (flow SPEF) | -0.032 (flow SPEF, FF), -0.017 (SS) | 0 (GR) | 0 router violations | | run16-top.rst |
| 17 | 8c15a81 | kvc_top | run 16's tree, hold repair at global route (about 2,400 delay cells; incremental global route did not settle, stopped twice) | +0.1 (GR, before repair) | | -0.028 (GR) | 0 before the repair | not routed | | run17-top.rst |
| 17 | aeb46a7 | kvc_top | tree stage repaired on clock wires at 1.5 times M5's resistance (9,764 hold buffers, 6.81%); global route left 2 units of overflow by the request pins after 60 iterations, stopped | | | | 2 units after 60 iterations | not routed | | run17-top.rst |
| 17 | 3911539 | kvc_top | the same with hold cells at their endpoints: global route without overflow, repair there to 10 ps of setup and hold (902 endpoints); the incremental route after the hold repair did not settle in 48 minutes, stopped | +0.010 (GR, after repair) | | -0.040 (GR, before repair) | 0 (25 iterations) | not routed | | run17-top.rst |
| 18 | 93a179a with a trial edit (dropped) | kvc_top | run 17 attempt 4's tree: repairs at global route, then a second global route in the same process (10 units of overflow after 60 iterations, 775,611 um; stage failed) | | | -0.023 (GR, before repair) | 10 units | not routed | | run18-top.rst |
| 18 | 5ce4172 | kvc_top | tree built on the calibrated clock-wire estimate (7,699 hold endpoints in the tree stage); repairs at global route, then the whole design routed again in its own process: no overflow, 20 clock pins over 150 ps (up to 314 ps) | -0.036 (GR) | -0.062 (GR) | -0.042 (GR) | 0 | detailed route stopped in its 7th iteration at 336 violations (kept only for comparison) | | run18-top.rst |
| 18 | f67cc74 | kvc_top | the same without the builder's obstruction move (-no_obstruction_aware): no clock pin over 150 ps, 155 hold endpoints under zero at global route, none from a port | +0.0135 (GR) | 0 (GR) | -0.0228 (GR) | 0 | not routed | | run18-top.rst |
| 18 | 5ec97a9 | kvc_top | the same, transition repaired again on the final route: 4 pins over 150 ps (two output ports and their buffers), no overflow; the top's starting point for detailed routing | +0.0135 (GR) | 0 (GR) | -0.0228 (GR) | 0 | not routed | | run18-top.rst |
| 19 | ca7bde1, 206490d | kvc_top | run 18 attempt 3's global route routed in detail: 0 violations after six passes (2 h 9 min, 579,093 um); the ECO's extraction reads 633 endpoints under 8 ps, 523 threshold-voltage swaps, 129 endpoints and 5 transition drivers for its edit; the first edit stopped on output ports listed as drivers, fixed in 206490d and started again; that edit's reroute was killed by the out-of-memory killer in its second pass (scratch processes beside it) and not started again | +0.0092 (flow extraction) | | -0.0225 (FF, flow extraction, before the ECO) | | 0 (router) | | run19-top.rst |
| 19 | ca7bde1 (clean checkout) | both | `make signoff` from a clean checkout: the slice rebuilt to detailed route (0 violations, 208,413 um), its ECO stopped with EST-0104; its tree stage differed from the signed-off slice's (a failing legalization try that does not repeat); all four sign-off runs failed on missing files | | | | | 0 (router, slice) | | run19-release.rst |
| 20 | e8a78b8 to 309c6a7 (clean checkout) | kvc_slice | `make signoff` on a fresh clone: the slice rebuilt from committed files (tree stage 9f6d328fb6), routed to 0 violations in seven passes, ECO of 54 swaps and 2 buffers (29 nets rerouted), whole sign-off SIGNOFF PASS (27 passed); skew 44.2 ps at SS (open) | +0.0438 | 0.000 (sign-off) | +0.0063 (FF) | 0 | 0 | 3,747 | run20-release.rst |
| 20 | 309c6a7 (clean checkout) | kvc_slice_revb | revision B on the rebuilt slice: 504 cells added, 12 resized, 8 moved, 916 nets rerouted to 0 violations; whole sign-off SIGNOFF PASS (28 passed) | +0.0320 | 0.000 (sign-off) | +0.0022 (FF) | 0 | 0 | 3,795 | run20-release.rst |
| 21 | 32234ea (clean checkout, new machine) | kvc_slice | `make signoff` stages on a fresh clone on a replaced machine: the slice rebuilt with run 20's layout (tree stage 9f6d328fb6, route 10,791 to 0 in seven passes, ECO of 54 swaps and 2 buffers); whole sign-off SIGNOFF PASS (27 passed) | +0.0438 | 0.000 (sign-off) | +0.0063 (FF) | 0 | 0 | 3,747 | run21-release.rst |
| 21 | 32234ea (clean checkout, new machine) | kvc_slice_revb | revision B on the rebuilt slice: 504 cells added, 12 resized, 8 moved, 916 nets rerouted to 0 in seven passes; whole sign-off SIGNOFF PASS (28 passed) | +0.0320 | 0.000 (sign-off) | +0.0022 (FF) | 0 | 0 | 3,795 | run21-release.rst |
| 21 | f47046b | kvc_top | dense row masks at the port: global route did not converge (1,294 and 1,131 report entries at iterations 25 and 30), stopped at 32 | | | | not converging | not routed | | run21-release.rst |
| 21 | a2ddc07 | kvc_top | distinct-column masks from the head key: global route did not converge (932 report entries at iteration 55), stopped at 57 | | | | not converging | not routed | | run21-release.rst |
| 21 | aeb30d7 | kvc_top | west pins split between the band's halves: global route with no overflow, detailed route running at landing (1,574 violations after six passes) | -0.022 (GR) | -0.301 (GR) | -0.0155 (GR) | 0 | running | | run21-release.rst |
| 22 | 96217d1 (release clone of run 21) | kvc_top | run 21's global route routed in detail again: the same first six passes, then 1,503 to 626 violations in passes 6 to 16 on one routing worker, at the band's west edge; 3,357 after pass 17, stopped | -0.022 (GR) | -0.301 (GR) | -0.0155 (GR) | 0 | 3,357 after 17 passes (626 after 16) | | run22-top.rst |
| 22 | dece9b7 | kvc_top | a 6 um strip without cells along the band's west edge: placement, tree and global route with no overflow (679,801 um), detailed route to 0 violations in seven passes (576,855 um); the ECO's extraction reads setup -65.3 ps at SS, hold -2.5 ps at FF; ECO running at landing | -0.0653 (flow extraction) | | -0.0025 (FF, flow extraction, before the ECO) | 0 | 0 router violations | | run22-top.rst |
| 23 | 83438a0 (run 22's clone) | kvc_top | post-route ECO of run 22's layout (221 threshold-voltage swaps, 339 delay cells, 510 nets rerouted to 0 in seven passes), GDS, whole sign-off (SIGNOFF FAIL: slack, macros, rtl; 25 passed) | +0.0074 | 0.000 (sign-off) | -0.0019 (SS), +0.00014 (FF) | 0 | 0 | 8,535 | run23-top.rst |
| 23 | dbcaad5 (run 22's clone) | kvc_top | last ECO round (eco_final): the routed slice's abstract, 18 blocked nets and 3 delay cells, 44 nets rerouted to 0 in five passes; GDS, sign-off of macros, routing, slack, electrical, lvs (FAIL: macros on the old master left in the database, one pin at 0.150 ns) | +0.0072 | 0.000 (sign-off) | +0.0010 (SS), +0.00019 (FF) | 0 | | 8,535 | run23-top.rst |
| 23 | 6452692 (run 22's clone) | kvc_slice_revb | revision B rebuilt after its stamp was lost (504 cells added, 12 resized, 8 moved, 916 nets rerouted to 0 in seven passes), whole sign-off SIGNOFF PASS (28 passed), run 21's figures | +0.0320 | 0.000 (sign-off) | +0.0022 (FF) | 0 | 0 | 3,795 | run23-top.rst |
| 23 | 91ee108 (third clone) | kvc_top | synthesized again with the register arrays kept as registers (the netlist passes sign-off's rtl check in a probe), on the routed slice's views; placed, in its tree stage at landing | | | | | | | run23-top.rst |
| 24 | a812cbc (third clone, from 91ee108) | kvc_top | run 23's new synthesis through global route (no overflow, 679,731 um) and detailed route (0 violations in nine passes, 7,280 s); ECO (194 threshold-voltage swaps, 4 delay cells, 8 transition buffers, 238 nets rerouted to 0 in nine passes, 7,224 s): setup +4.8 ps at SS, hold +4.0 ps at FF; flat timing passes on it; last ECO round rerouting at landing | +0.0048 (flow extraction, after the ECO) | | +0.0040 (FF, flow extraction, after the ECO) | 0 | 0 router violations (ECO) | | run24-top.rst |
| 24 | a812cbc (third clone) | kvc_slice_revb | revision B run again (its ECO script changed for the top): run 21's figures, whole sign-off SIGNOFF PASS (28 passed) | +0.0320 | 0.000 (sign-off) | +0.0022 (FF) | 0 | 0 | 3,795 | run24-top.rst |
| 25 | 71c7926 (clean checkout, replaced machine) | kvc_slice | every stage rebuilt from an empty build folder: tree stage 9f6d328fb6, route 10,791 to 0 in seven passes, ECO of 54 hold swaps and 2 buffers (29 nets rerouted in nine passes), whole sign-off SIGNOFF PASS (27 passed), run 21's figures | +0.0438 | 0.000 (sign-off) | +0.0063 (FF) | 0 | 0 | 3,747 | run25-release.rst |
| 25 | 71c7926 (clean checkout, replaced machine) | kvc_top | from the globally routed slice's views: global route with no overflow (680,920 um, setup -26.2 ps estimated), detailed route running at landing | -0.0262 (GR) | -0.0514 (GR) | -0.0014 (GR) | 0 | running | | run25-release.rst |
| 26 | ee879a6 (clean checkout, replaced machine) | kvc_slice | every stage rebuilt from an empty build folder: tree stage 9f6d328fb6, route 10,791 to 0 in seven passes (3,171 s), ECO of 54 hold swaps and 2 buffers (29 nets rerouted in nine passes); whole sign-off SIGNOFF PASS (27 passed), run 21's figures | +0.0438 | 0.000 (sign-off) | +0.0063 (FF) | 0 | 0 | 3,747 | run26-release.rst |
| 26 | ee879a6 (clean checkout, replaced machine) | kvc_slice_revb | revision B on the rebuilt slice: 504 cells added, 12 resized, 8 moved, 916 nets rerouted to 0 in seven passes; whole sign-off SIGNOFF PASS (28 passed), run 21's figures | +0.0320 | 0.000 (sign-off) | +0.0022 (FF) | 0 | 0 | 3,795 | run26-release.rst |
| 26 | ee879a6, ECO at 6361834, last round at 4eda46d (clean checkout, replaced machine) | kvc_top | from the globally routed slice's views: global route with no overflow (680,920 um), detailed route to 0 in eight passes (7,866 s), ECO with the clock nets' rules off (141 swaps, 424 delay cells, 811 nets rerouted to 0 in four passes, 1,799 s), last round (routed abstract, 135 delay cells, 325 nets in six passes, 1,696 s), GDS, whole sign-off SIGNOFF FAIL on clocks alone (27 passed; 3 clock pins at 76.5 ps at TT against 60); flat timing and scan shift pass | +0.0018 | 0.000 (sign-off) | +0.0024 (SS), +0.0053 (FF) | 0 | 0 | 8,541 | run26-release.rst |
| 26 | 4eda46d (run 26's clone) | kvc_top_revb | revision B on run 26's final top: ECO of 1,103 cells added, 196 resized, 148 moved (slow setup +20.0 ps, hold +6.0 ps in its own timing), stopped with GRT-0116 in the incremental global route of 2,401 nets | +0.0200 (ECO's own timing) | | +0.0060 (ECO's own timing) | GRT-0116 | not routed | | run26-release.rst |

Runs 6 to 9 were made in a session whose commits did not land. Its files were committed again as
d553f30, df8c5c3 and 0342b61, so the commits named for those runs are not in this history.

Runs 1 to 5 and 7: slow corner, `func`, placement parasitics, ideal clocks (`flow/scripts/report_placed.tcl`).
Run 6 and later: sign-off's own figures (`setup_slack_ns` at SS and `hold_slack_ns` at FF, extracted parasitics, `runs/signoff.csv`), TNS from the flow's SPEF (`flow/scripts/report_final.tcl`), DRC as sign-off's `drc_violations`.

Cell area is the flow's placed design area less the macros (from run 6, sign-off's `cell_area_um2`): 9,129 um2 of SRAMs in a slice, and four slice outlines plus eight register files (63,318 um2) at the top.
