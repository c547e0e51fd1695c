# pineapple-kvc

pineapple-kvc is the hot-item read cache of a 400 GbE SmartNIC. It serves GETs for the hottest
16-byte keys from on-die SRAM at one request per cycle, counts every request in a count-min
sketch, and reports missed keys that have become hot to the host. It is built in ASAP7 for
900 MHz at the SS corner: four copies of the hardened `kvc_slice` (six `fakeram_256x128` and
two `fakeram7_256x32` each) under `kvc_top` (eight `fakeregfile_128x64` for the sketch).

![kvc_slice after routing](doc/images/kvc_slice_routed.png)

**Status: `kvc_slice` revisions A and B signed off (SIGNOFF PASS, run 21, a clean checkout; both
again in run 26 on a replaced machine with run 21's figures); `kvc_top` signed off in neither
revision.** The sketch rows were rotations of one fold; each row now has a hash of its own
(pineapple-kvc Specification, Hash). Run 26 laid out the top on that RTL from committed files
(commit ee879a6; its ECO with commit 6361834's script and its last ECO round with 4eda46d's)
through finish and views, and ran its whole sign-off: **SIGNOFF FAIL**, 27 checks passed and one failed, `clocks`: three clock pins on one tree net (the `core_clk` reset synchronizer and `u_req_in/req_ready`) read 76.5 ps of slew at TT against 60 ps. `rtl`, `macros` and `electrical`, which run 23's layout failed, pass, as do `slack` (setup +0.0018 ns at SS), `drc`, `lvs` and `ir`. Flat timing and the scan shift pass on the final databases. The top's figures below are
that layout's unless a row names another run. The top's revision B ECO on it stopped in its incremental global route (GRT-0116).
Since the run, the ECO's edit also swaps the slices' abstract (commit cff12f5) and revision B drops the
clock nets' routing rules at the top (b764450); neither has run in a full layout.
Every open item, with its figure and cause, is in `signoff/pending`. RTL freeze is declared at
commit 5fb3a94, with two later changes, the last of them the hash at commit a2ddc07
(pineapple-kvc Specification, RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained lookups | at least 900 M/s | 900.1 M/s | sign-off `bench`, `+test=workload` |
| read-hit latency | at most 13 cycles | 10 cycles | same run |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels (734 and 272 at the top, 248 and 69 at the slice) | sign-off `coverage`, commit 3a921db |
| sketch rows | keys that differ in two bits, or only in bits 31:0, never share all four counters | no key difference of one or two bits zeroes any row; bits 31:0 proven (`make formal-hash`, CryptoMiniSat); the testbench's `hash_rows` case reports no key C two bits from a hot key | commit 3a921db, pineapple-kvc Specification (Hash) |
| mutants (top bench) | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 in control logic; survivors 23 and 25 proven equivalent (`make formal-mutants`, run 12; mutant 25's top task again on a2ddc07). Outside the draw, a register-block fault that takes the SKETCH_VALUE counter index on every read decode (`\|\|` for `&&` in `kvc_axil`) fails `+test=axil`, which sweeps a SKETCH_INDEX write across a SKETCH_VALUE read; the unchanged RTL passes | sign-off `mutants`, commit 3a921db, and again 28 of 30 and 20 of 20 on commit 8aa523b; the fault on a copy of 8aa523b |
| slice setup WNS, SS | 0 | +0.0438 ns (func), +5.616 ns (shift) | run 21 (clean checkout on a new machine, the slice's stages as at commit 309c6a7), `runs/signoff.csv`, `runs/run21-release.rst`; runs 20, 25 and 26 gave the same layout and figures |
| slice hold WNS, FF | 0 | +0.0063 ns (+0.0264 ns at SS, +0.0151 ns at TT); 54 cells moved to a slower threshold voltage, no delay cell | run 21 |
| slice DRC, router violations | none | 0 and 0 | run 21 |
| slice IR drop | at most 1.0% | 0.66% (4.61 mV) | run 21 |
| slice slew | at most 0.15 ns | no pin over, in func and shift at SS, TT and FF (worst 0.1493 ns at SS) | run 21, sign-off `electrical` |
| slice clock skew | at most 40 ps at SS over flip-flops and SRAM clock pins | 44.2 ps at SS, 34.1 ps at FF (open); revision B 45.0 ps at SS, 34.6 ps at FF (open); sign-off's skew 0.042 ns | run 21, `scripts/check_targets.sh` |
| slice die, cell area | die at most 15,300 um2 | 15,227.6 um2, cells 3,746.7 um2 | run 21 |
| slice power, workload | | 48.55 mW | run 21 |
| slice cells | about 15,000, corrected from 24,000 | 15,078 synthesized, 21,186 placed and routed | run 21, sign-off `size` and `placement` |
| top cells (own logic) | about 41,000, corrected from the first plan of 16,000 at first synthesis; sign-off bar 48,000 | 39,712 synthesized, the four slice and eight register-file instances included; 37,062 counted by sign-off `size` (buffers and ties aside), 58,317 placed and routed | run 26, sign-off `size` and `placement` |
| slice utilization | 56% | 55.90% scan netlist | run 21, `scripts/check_targets.sh` |
| hold buffers | at most 10% of cell area | slice 4.30% (2,641 cells, 161.2 um2: 2,639 from hold repair and 2 transition buffers of the ECO), its revision B 5.52% (3,145 cells with every cell its ECO added), run 21; top 6.48% (9,455 cells, 553.4 um2: 8,886 from hold repair, 559 delay cells and 10 transition buffers of the ECOs), 5.09% with the four slices, run 26 | `scripts/check_targets.sh` |
| SLVT cells | at most 35% | slice 8.80%, its revision B 8.70% (run 21); top 11.82%, 10.03% with the four slices (run 26) | `scripts/check_targets.sh` |
| channel between slices | at most 10 um | 5.022 um | run 26, `scripts/check_floorplan.sh` on the routed top (25 of 25 items pass, the register-file row among them) |
| scan chains | at most 400, within 10% | 96 at the top, 355 to 368 flip-flops (1.037), one lock-up latch; 96 of 96 shift in the routed top | run 26, `scripts/check_floorplan.sh`, `scripts/scan_shift.sh` |
| top global route | no overflow | 0 (680,920 um); setup -26.2 ps and hold -1.4 ps in the stage's estimate after its repairs | run 26, `runs/run26-release.rst` |
| top setup WNS, SS | 0 | +0.0018 ns (func), +4.537 ns (shift) at SS; +0.204 ns at TT, +0.305 ns at FF | run 26, whole sign-off, `runs/run26-release.rst` |
| top hold WNS | 0 | +0.0024 ns at SS, +0.0076 ns at TT, +0.0053 ns at FF, after the ECO's 141 threshold-voltage swaps (31 for transition, 57 for hold, 53 for setup) and 424 delay cells, and the last round's 135 delay cells and 3 swaps | run 26, whole sign-off |
| flat timing, both netlists | 0 | setup +0.004 ns at SS (func), +5.319 ns (shift); hold +0.006 ns at SS and +0.002 ns at FF in func, +0.009 and +0.004 ns in shift | run 26 on the final databases, `scripts/flat_timing.sh` with the port budgets against the top's own registers |
| top clock skew | at most 50 ps at SS, slices at their own insertion | 133.9 ps at SS, 68.4 ps at FF (open); sign-off's port skew 33.6 ps at SS against 55.6 ps; clock-pin slew 76.5 ps at TT on three pins against 60 ps (open, sign-off `clocks`) | run 26, `scripts/check_targets.sh`, sign-off `clocks` |
| top detailed route | no violation | router 0 (8 passes, 7,866 s; ECO reroute of 811 nets in four passes, last round 325 nets in six); sign-off routing clean | run 26 |
| slice revision B | setup not negative in every mode, hold with 10 ps uncertainty, transition at most 120 ps, at most 4% area added and 5% of cells moved | SIGNOFF PASS (28 passed): setup +0.0320 ns (func) and +5.617 ns (shift) at SS; hold +0.0215 ns at SS, +0.0022 ns at FF; no pin over 120 ps (worst 0.119 ns); 504 cells added, 12 resized, 8 moved (0.04%), 48.32 um2 (1.29%); DRC 0 | run 21 (clean checkout on a new machine), `runs/run21-release.rst`; runs 20, 23, 24 and 26 gave the same figures |
| top slew | at most 0.15 ns | no pin over, in func and shift at SS, TT and FF (worst 0.1485 ns at SS) | run 26, sign-off `electrical` |
| top revision B | as the slice's | not built: on run 26's top its ECO (1,103 cells added, 196 resized, 148 moved, 0.17% of cell area) stopped with GRT-0116, congestion left in the incremental global route of 2,401 nets | run 26 |
| top power, workload | | 271.3 mW, each slice at its own run's power | run 26, whole sign-off |
| top IR drop | at most 2.0% | 1.54% on VDD, 1.65% on VSS (M7 straps every 2.7 um) | run 26, whole sign-off |
| top DRC | none | 0 in the judged rules, deck on 174 of the die's 868 windows | run 26, whole sign-off |

Slice clock figures (run 21, final SPEF, `scripts/check_targets.sh`): insertion 0.363 ns at the mean at
SS (0.217 ns at FF), skew 44.2 ps at SS and 34.1 ps at FF. At the top, the axil_aclk tree's mean is within 5 ps of core_clk's at SS and
14 ps at FF (run 10, tree stage). The slice's write buffer has 8 entries. The credit loop at a SET
every second request needs at least 7 (pineapple-kvc Specification, Flow control and credits), and
8, the largest allowed, brings the slice nearest its planned 24,000 cells.

## Layout

| level | size | notes |
|---|---|---|
| `kvc_slice` | 149.202 x 102.06 um | eight SRAMs in one row of facing pairs along the north edge, pins on the south edge |
| `kvc_top` | 305.586 x 271.35 um | slices R0 in the north row and MX in the south row, 65 um band with the register files at its west end |

![kvc_top after routing and its ECOs, run 26 (written by scripts/layout_image.py)](doc/images/kvc_top_routed.png)

## Documents

- `doc/spec.rst`: the specification, with pipeline, floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: the integration notes (clocks, resets, supply, pins and port budgets).
- `doc/eco.rst`: revision B, the ECO that follows revision A at both levels.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`, ASAP7 platform), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, CryptoMiniSat (Debian's
`cryptominisat`), Python 3, GNU make, and the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts.
`make model` also needs Debian's `rumur` package and gcc.

## Test command

    make test

It runs the reference model's self-test and the case-file check, the four-state Icarus check, the
proof on the hash's sketch rows, `signoff run --only lock,design,bench,coverage` at both levels and
the mutants at the top, the
slice through placement with its views and the top's synthesis, the floorplan check on the placed
slice, the scan shift simulation of the placed slice and its test on a broken copy, and
`signoff run --early` at both levels. `.ci/run` installs what it needs and calls it.

The test set runs in three lanes side by side (`make -j3` over one make per lane): the model,
four-state, hash proof and slice function checks; the top's function run and then the mutants; the layout
steps in order. In a fresh clone with an empty HOME, `.ci/run` passed in 950 s on commit
4eda46d (run 26), beside the top's ECO and the slice's revision B in another clone. The same set run one step
after another took 2,411 s on commit 4b7717e, beside a single-threaded flow process: the slice's
function run 363 s, the top's 394 s, the mutants 438 s, and the layout steps about 20 minutes.

## Make targets

| target | does |
|---|---|
| `test` | the CI set above |
| `model` | the two Murphi models (outside CI, about 2 minutes) |
| `cases` | regenerates `tests/cases` from the reference model |
| `xcheck` | the four-state Icarus check |
| `formal-hash` | the proof that keys which differ only in bits 31:0 never share all four sketch counters (about 20 s) |
| `signoff-function`, `signoff-mutants` | sign-off's function checks on the RTL |
| `formal-mutants` | unbounded proofs that the two surviving mutants are equivalent (about 20 minutes) |
| `slice-revb`, `top-revb`, `slice-revb-check`, `top-revb-check` | revision B ECO of each level and its area and moved-cell budget check |
| `slice-synth` to `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-finish`, `slice-views`, `slice-report` | the slice flow stages (`slice-eco` is the hold ECO on the routed slice) |
| `top-synth` to `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-eco-final`, `top-finish`, `top-views`, `top-report` | the top flow stages (`top-eco-final` is the last ECO round on the routed database: the routed slice's abstract, one delay cell per hold endpoint under 2 ps, as many as a pin needs (up to three) where flat timing of the extracted database with the slices' netlists reads it under 2 ps, and the next size for each driver of a pin within 1% of the transition limit; `KVC_SLICE_VIEWS_FROM=grt` starts the top from the globally routed slice; from `top-eco` on, the routed slice's views are read) |
| `handoff`, `handoff-slice`, `handoff-top`, `handoff-slice-revb`, `handoff-top-revb`, `top-revb-views` | for each revision and level in `build/handoff/reva` and `revb`: GDS, netlist, LEF, Liberty at SS, FF and TT, sign-off's SPEF at each corner, each mode's resolved SDC, and worst setup and hold paths with transition and capacitance checks per mode and corner (needs that configuration's whole sign-off run) |
| `power-sources` | `signoff/kvc_top.power.toml` from the routed top |
| `signoff`, `signoff-own` | both levels and both revisions rebuilt and signed off whole, each as soon as its layout stands, then the hand-off, the project's own checks on both levels of both revisions, and revision B's budgets (hours, outside CI) |
| `check-floorplan` | floorplan, supply and scan checks on both placed levels |
| `scan-shift`, `scan-shift-final` | the scan shift simulation on the placed slice, and on both routed levels |

The project's own checks beside sign-off: `scripts/check_floorplan.sh` (floorplan, supplies,
scan), `scripts/check_targets.sh` (hold-buffer area, SLVT share, clock insertion and skew,
utilization, channel, chains), `scripts/scan_shift.sh` (scan shift through every chain),
`scripts/flat_timing.sh` (flat timing of the top with the four slices' netlists and SPEF, with
the revision's own constraints, in modes func and shift at SS and FF), `scripts/ir_segments.py` (the top's IR drop split by grid segment, from sign-off's files), `scripts/xcheck.sh` (four-state check) and `scripts/power_sources.tcl` (the
feed points on the top's M7 straps for sign-off's IR analysis). Each was seen to fail on a bad
input (`runs/own-checks.rst`). The hold-buffer area counts the cells of the flow's hold repair
(`hold<N>`), the delay cells and transition buffers that the post-route ECOs name
(`kvc_eco_hold_*`, `kvc_eco_final_hold_*`, `kvc_eco_slew_*`, `kvc_revb_hold_*`, `kvc_revb_port_*`) and, in revision B,
every other buffer or delay cell that is not in the revision A database its ECO started from.

Each flow stage reruns only when the content of its inputs changes. `build/` holds every result.
Do not run `make -n` on flow or sign-off targets: make runs every recipe line that calls `$(MAKE)`,
and each flow stage does, so the stages run for real.
