# pineapple-kvc

pineapple-kvc is the hot-item read cache of a 400 GbE SmartNIC. It serves GETs for the hottest
16-byte keys from on-die SRAM at one request per cycle, counts every request in a count-min
sketch, and reports missed keys that have become hot to the host. It is built in ASAP7 for
900 MHz at the SS corner: four copies of the hardened `kvc_slice` (six `fakeram_256x128` and
two `fakeram7_256x32` each) under `kvc_top` (eight `fakeregfile_128x64` for the sketch).

![kvc_slice after routing](doc/images/kvc_slice_routed.png)

**Status: `kvc_slice` revision A signed off (run 13c's layout, SIGNOFF PASS again in run 15) and
`kvc_slice` revision B signed off (run 15, SIGNOFF PASS); `kvc_top` not signed off, and its
revision B not run.** The slice's revision A passes with setup +0.030 ns at SS, hold +0.008 ns
at FF, no slew miss, DRC 0 and 0.65% IR drop; its own skew budget is still missed at SS (47.2 ps
against 40 ps). Revision B of the slice passed on its third attempt: setup +0.0125 ns at SS,
hold +0.0029 ns at FF with 10 ps of hold uncertainty, no pin over 120 ps, 1.01% of cell area
added and 0.04% of cells moved. The top's last sign-off run is run 15's (run 14's layout with an ECO of 290 delay cells and
3 repeaters): its whole sign-off reads OPEN on IR drop alone (setup +0.022 ns at SS, hold +0.002 ns
at FF, no slew miss, DRC 0; IR 2.27%/2.46% against 2.0%), with core_clk skew 156.4 ps against the
plan's 50 ps, flat timing 8 ps short on one scan output, and the register-file row across the die's
middle. Run 16 rebuilt the top with M7 straps every 2.7 um (1.53%/1.65% in OpenROAD's own analysis of
its tree stage) and a register-file row west of the middle (passes the floorplan check), and routed
it to 0 violations; but the routed top misses hold by 32 ps at FF on 1,791 endpoints, and setup by
9.4 ps on one input path, more than the post-route ECO takes. Run 17 (`runs/run17-top.rst`) found
that the tree stage estimates clock wires 1.2 to 1.8 times faster than global route sees them and
that the request-capturing registers were clocked late, so about 1,800 hold cells stood by the
request pins, and no hold repair at global route of that size could be routed incrementally. Run 18
(`runs/run18-top.rst`) builds the tree on the calibrated clock-wire estimate (the request-capturing
registers then come at the mean), routes the whole design again after the repairs at global route
in a process of its own, and found why the west clock ran late: the tree builder had moved the west
half of the top's macro-sink tree off the register-file row to the die's middle, leaving its four
last-level clock nets to run up to 149 um west, with 300 to 314 ps of transition at global route (257 to 267 ps in run
16's routed top). Built without that move, the tree has no clock pin over 150 ps at global route.
At global route that tree has no overflow, setup +13.5 ps, 155 hold endpoints under zero (worst
-22.8 ps, none from a port) and 4 pins over 150 ps, within what the post-route ECO takes. Run 19
(`runs/run19-top.rst`) routed it in detail to 0 violations in six passes (2 h 9 min); in the flow's own
extraction the routed top reads setup +9.2 ps at SS and hold -22.5 ps at FF with 633 endpoints under 8 ps
(run 16: 2,487), and after 523 threshold-voltage swaps its ECO takes 129 endpoints (152 delay cells) and
5 transition drivers. Its core_clk skew routed is 139.7 ps at SS and 67.0 ps at FF against the plan's 50 ps.
The ECO's reroute was killed in its second pass by the kernel's out-of-memory killer (scratch
processes beside it), and was not started again, as make now builds the top anew from its tree stage
(below); run 19's top is neither finished nor signed off.
The first `make signoff` from a clean checkout (run 19, `runs/run19-release.rst`) did not pass: the
slice's tree stage does not repeat where its first legalization try fails (the failing cells differ
from run to run), so make did not rebuild the signed-off slice, and the ECO of the slice it did build
stopped on a script error. Both are fixed, and two runs of the slice's tree stage now give the same
database; but the signed-off slice and run 19's top were built before the fix, so both levels are to
be built again from their tree stages. The top is not signed off, and the top's revision B is not run. Every open item is in `signoff/pending`. RTL
freeze is declared at commit 5fb3a94, with one later change to the slice's checks (see
`doc/spec.rst`, RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained lookups | at least 900 M/s | 900.1 M/s | sign-off `bench`, `+test=workload` |
| read-hit latency | at most 13 cycles | 10 cycles | same run |
| coverage | 90% of lines and branches | passes at both levels | sign-off `coverage`, commit 5fb3a94 |
| mutants (top bench) | 26 of 30, 14 of 20 in control logic | 28 of 30; survivors 23 and 25 proven equivalent (`make formal-mutants`, run 12) | sign-off `mutants`, commit 5fb3a94 |
| slice setup WNS, SS | 0 | +0.030 ns (func), +5.609 ns (shift) | run 13c, commit 03b52d6, `runs/signoff.csv` |
| slice hold WNS, FF | 0 | +0.008 ns (+0.022 ns at SS, +0.015 ns at TT); 187 cells moved to a slower threshold voltage, no delay cell | run 13c |
| slice DRC, router violations | none | 0 and 0 | run 13c |
| slice IR drop | at most 1.0% | 0.65% (4.58 mV) | run 13c |
| slice slew | at most 0.15 ns | no pin over, in func and shift at SS, TT and FF | run 13c, sign-off `electrical` |
| slice clock skew | at most 40 ps at SS over flip-flops and SRAM clock pins | 47.2 ps at SS, 33.0 ps at FF (open); sign-off's skew 0.044 ns | run 13c, `scripts/check_targets.sh` |
| slice die, cell area | die at most 15,300 um2 | 15,227.6 um2, cells 3,762.3 um2 | run 13c |
| slice power, workload | | 48.6 mW | run 13c |
| slice cells | about 15,000, corrected from 24,000 | 15,078 synthesized, 21,399 placed and routed | run 13c, sign-off `size` and `placement` |
| top cells (own logic) | about 41,000, corrected from the first plan of 16,000 at first synthesis; sign-off bar 48,000 | 40,962 at synthesis (run 2), 38,816 in the final netlist | run 11, sign-off `size` |
| slice utilization | 56% | 55.90% scan netlist | run 13c, `scripts/check_targets.sh` |
| hold buffers | at most 10% of cell area | slice 4.67% (2,842 cells, 175.8 um2, run 13c); top 6.88% (9,917 cells), 5.46% with the four slices (run 14) | `scripts/check_targets.sh` |
| SLVT cells | at most 35% | slice 8.65% (run 13c); top 9.84%, 9.13% with the four slices (run 14) | `scripts/check_targets.sh` |
| channel between slices | at most 10 um | 5.02 um | run 11, `scripts/check_floorplan.sh` on the routed top |
| scan chains | at most 400, within 10% | 96 at the top, 358 to 368 flip-flops (1.028), one lock-up latch; 96 of 96 shift in the routed top | run 11, `scripts/scan_shift.sh` |
| top global route | no overflow | run 18, attempt 3: 0 after the repairs and a whole-design route in its own process (688,697 um); setup +13.5 ps, hold -22.8 ps on 155 endpoints, no clock pin over 150 ps and 4 signal pins (two output ports and their buffers, up to 167 ps) after transition repair on that route (GR estimate); run 17: incremental route after the hold repair unsettled; run 16: routed hold -32.0 ps at FF and setup -9.4 ps at SS (flow extraction, open) | run 18, commit 5ec97a9, `runs/run18-top.rst` |
| top setup WNS, SS | 0 | +0.022 ns (func), +4.578 ns (shift) at SS; met at TT and FF | run 15, commit a81c939, `runs/run15-top-eco.rst` |
| top hold WNS | 0 | +0.0033 ns at SS, +0.0020 ns at FF; 459 threshold-voltage swaps and 290 delay cells by the ECO | run 15 |
| flat timing, both netlists | 0 | setup -0.008 ns at SS on one scan output (scan_out[2] from u_slice_nw, open); hold +0.003 ns at SS, +0.001 ns at FF | run 15, `scripts/flat_timing.sh` |
| top clock skew | at most 50 ps at SS, slices at their own insertion | 156.4 ps at SS, 80.1 ps at FF (open, run 11: 216 ps); sign-off's clock checks pass | run 15, `scripts/check_targets.sh` |
| top detailed route | no violation | router 0 (ECO reroute of 7,350 nets in 3 h 11 min); sign-off routing and DRC clean | run 15 |
| slice revision B | setup not negative in every mode, hold with 10 ps uncertainty, transition at most 120 ps, at most 4% area added and 5% of cells moved | SIGNOFF PASS (29 passed): setup +0.0125 ns (func) and +5.609 ns (shift) at SS; hold +0.017 ns at SS, +0.0029 ns at FF; no pin over 120 ps; 350 cells added, 12 resized, 9 moved (0.04%), 38.08 um2 (1.01%); DRC 0 | run 15, commit 8ed654a, `runs/run15-slice-revb.rst` |
| top power, workload | | 271.2 mW, each slice at its own run's power | run 15 |
| top IR drop | at most 2.0% | 2.27% on VDD, 2.46% on VSS on run 14's grid (open); 1.65% in a what-if with M7 every 2.7 um, which the flow now builds | run 15, `runs/run15-top-grid.rst` |
| top DRC | none | 0 in the judged rules, deck on 174 of the die's 868 windows | run 15 |

Slice clock figures (run 13c, final SPEF, `scripts/check_targets.sh`): insertion 0.366 ns at the mean at
SS (0.219 ns at FF), skew 47.2 ps at SS and 33.0 ps at FF. At the top, the axil_aclk tree's mean is within 5 ps of core_clk's at SS and
14 ps at FF (run 10, tree stage). The slice's write buffer has 8 entries. The credit loop at a SET
every second request needs at least 7 (pineapple-kvc Specification, Flow control and credits), and
8, the largest allowed, brings the slice nearest its planned 24,000 cells.

## Layout

| level | size | notes |
|---|---|---|
| `kvc_slice` | 149.2 x 102.3 um | eight SRAMs in one row of facing pairs along the north edge, pins on the south edge |
| `kvc_top` | 305.6 x 271.9 um | slices R0 in the north row and MX in the south row, 65 um band with the register files at its west end |

![kvc_top after detailed routing, run 19, before its ECO](doc/images/kvc_top_routed.png)

## Documents

- `doc/spec.rst`: the specification, with pipeline, floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`, ASAP7 platform), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, GNU make, and the
machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts.
`make model` also needs Debian's `rumur` package and gcc.

## Test command

    make test

It runs the reference model's self-test and the case-file check, the four-state Icarus check,
`signoff run --only lock,design,bench,coverage` at both levels and the mutants at the top, the
slice through placement with its views and the top's synthesis, the floorplan check on the placed
slice, the scan shift simulation of the placed slice and its test on a broken copy, and
`signoff run --early` at both levels. `.ci/run` installs what it needs and calls it.

The test set runs in three lanes side by side (`make -j3` over one make per lane): the model,
four-state and slice function checks; the top's function run and then the mutants; the layout
steps in order. In a fresh clone with an empty HOME, `.ci/run` passed in 1,125 s on commit
c435393 (run 17), beside one flow process of the top's global route. The same set run one step
after another took 2,411 s on commit 4b7717e, beside a single-threaded flow process: the slice's
function run 363 s, the top's 394 s, the mutants 438 s, and the layout steps about 20 minutes.

## Make targets

| target | does |
|---|---|
| `test` | the CI set above |
| `model` | the two Murphi models (outside CI, about 2 minutes) |
| `cases` | regenerates `tests/cases` from the reference model |
| `xcheck` | the four-state Icarus check |
| `signoff-function`, `signoff-mutants` | sign-off's function checks on the RTL |
| `formal-mutants` | unbounded proofs that the two surviving mutants are equivalent (about 20 minutes) |
| `slice-revb`, `top-revb`, `slice-revb-check`, `top-revb-check` | revision B ECO of each level and its area and moved-cell budget check |
| `slice-synth` to `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-finish`, `slice-views`, `slice-report` | the slice flow stages (`slice-eco` is the hold ECO on the routed slice) |
| `top-synth` to `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-finish`, `top-views`, `top-report` | the top flow stages (`KVC_SLICE_VIEWS_FROM=grt` starts the top from the globally routed slice; from `top-eco` on, the routed slice's views are read) |
| `handoff`, `handoff-slice`, `handoff-top`, `handoff-slice-revb`, `handoff-top-revb`, `top-revb-views` | for each revision and level in `build/handoff/reva` and `revb`: GDS, netlist, LEF, Liberty at SS, FF and TT, sign-off's SPEF at each corner, each mode's resolved SDC, and worst setup and hold paths with transition and capacitance checks per mode and corner (needs that configuration's whole sign-off run) |
| `power-sources` | `signoff/kvc_top.power.toml` from the routed top |
| `signoff`, `signoff-own` | both levels and both revisions rebuilt and signed off whole, each as soon as its layout stands, then the hand-off and the project's own checks with revision B's budgets (hours, outside CI) |
| `check-floorplan` | floorplan, supply and scan checks on both placed levels |
| `scan-shift`, `scan-shift-final` | the scan shift simulation on the placed slice, and on both routed levels |

The project's own checks beside sign-off: `scripts/check_floorplan.sh` (floorplan, supplies,
scan), `scripts/check_targets.sh` (hold-buffer area, SLVT share, clock insertion and skew,
utilization, channel, chains), `scripts/scan_shift.sh` (scan shift through every chain),
`scripts/flat_timing.sh` (flat timing of the top with the four slices' netlists and SPEF), `scripts/ir_segments.py` (the top's IR drop split by grid segment, from sign-off's files), `scripts/xcheck.sh` (four-state check) and `scripts/power_sources.tcl` (the
feed points on the top's M7 straps for sign-off's IR analysis). Each was seen to fail on a bad
input (`runs/own-checks.rst`).

Each flow stage reruns only when the content of its inputs changes. `build/` holds every result.
Do not run `make -n` on flow or sign-off targets: make runs every recipe line that calls `$(MAKE)`,
and each flow stage does, so the stages run for real.
