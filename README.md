# pineapple-kvc

pineapple-kvc is the hot-item read cache of a 400 GbE SmartNIC. It serves GETs for the hottest
16-byte keys from on-die SRAM at one request per cycle, counts every request in a count-min
sketch, and reports missed keys that have become hot to the host. It is built in ASAP7 for
900 MHz at the SS corner: four copies of the hardened `kvc_slice` (six `fakeram_256x128` and
two `fakeram7_256x32` each) under `kvc_top` (eight `fakeregfile_128x64` for the sketch).

![kvc_top after placement](doc/images/kvc_top_placed.png)

**Status: not signed off.** Both levels are placed at full size and meet setup at the slow
corner with ideal clocks. The slice's first clock trees (runs 3 and 4) stopped in hold repair,
and the top's global route overflows beside the register files. Routing, GDS and the whole
sign-off run are still open (see `signoff/pending`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained lookups | at least 900 M/s | 900.1 M/s | `signoff run --only bench`, `+test=workload`, commit 6a110f7 |
| read-hit latency | at most 13 cycles | 10 cycles | same run |
| mutants (top bench) | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants`, commit 6c602c5 |
| placed setup WNS, slice | about 5% of 1.111 ns (at least -0.055 ns) | +0.047 ns (chains stitched) | run 5 |
| placed setup WNS, top | at least -0.055 ns | +0.185 ns | run 5 |
| slice cells | 24,000 planned, 48,000 ceiling | 15,190 scan netlist, 17,373 placed | run 2 |
| top cells (own logic) | 16,000 planned, 32,000 ceiling | 40,962 at synthesis (open) | run 2 |
| slice utilization | 56% | 55.63% scan netlist, 59.43% placed | run 2, `scripts/check_floorplan.sh` |
| channel between slices | at most 10 um | 5.02 um | run 2, `scripts/check_floorplan.sh` |
| metal layers | slice M6, top M7 | held (pins and grid) | run 2, `scripts/check_floorplan.sh` |
| scan chains | at most 400, within 10% | slice: 16 chains of 367 and 368; top's own 32 not stitched yet (open) | run 5, `scripts/check_floorplan.sh` |
| top global route | no overflow | 13,562 tracks beside register files 3 to 7 (open) | run 2, `doc/images/kvc_top_congestion.png` |
| hold buffers, SLVT share, IR drop, DRC | 10%, 35%, 1% / 2% | not measured yet (open) | |

The slice's write buffer has 8 entries. The credit loop at a SET every second request needs
at least 7 (pineapple-kvc Specification, Flow control and credits), and 8, the largest allowed, brings the
slice nearest its planned 24,000 cells.

## Layout

| level | size | notes |
|---|---|---|
| `kvc_slice` | 149.2 x 102.3 um | eight SRAMs in one row of facing pairs along the north edge, pins on the south edge |
| `kvc_top` | 305.6 x 261.9 um | slices R0 in the north row and MX in the south row, 55 um band with the register files at its west end |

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
`signoff run --only lock,design,bench` at both levels and the mutants at the top, the slice
through placement with its views and the top's synthesis, the floorplan check on the placed
slice, and `signoff run --early` at both levels. `.ci/run` installs what it needs and calls it.

## Make targets

| target | does |
|---|---|
| `test` | the CI set above |
| `model` | the two Murphi models (outside CI, about 2 minutes) |
| `cases` | regenerates `tests/cases` from the reference model |
| `xcheck` | the four-state Icarus check |
| `signoff-function`, `signoff-mutants` | sign-off's function checks on the RTL |
| `slice-synth`, `slice-floorplan`, `slice-place`, `slice-views`, `slice-report` | the slice flow stages |
| `top-synth`, `top-floorplan`, `top-place`, `top-report` | the top flow stages |
| `check-floorplan` | floorplan, supply and scan checks on both placed levels |

Each flow stage reruns only when the content of its inputs changes. `build/` holds every result.
