# Proofs of the equivalent mutants

The sign-off mutants check leaves two survivors on the frozen RTL, mutants 23 and 25. Neither can
change an output of `kvc_top` when the clocks and resets behave as the pineapple-kvc Specification
requires (Clocks and modes, Resets), so they get proofs instead of tests. Each proof is an unbounded
SymbiYosys run on the unchanged RTL.

| mutant | place | change |
|---|---|---|
| 23 | `kvc_sketch`, counter-read registers | `counter_state == COUNTER_IDLE` held true, so `counter_bank` reloads from `counter_index` in every state |
| 25 | `kvc_wbuf` of `u_slice_ne`, clear mask of way 1 | `slot_way[6]` held at 0 in `~slot_way`, so slot 6 counts as a clearer of way 1 whatever way it writes |

## Running

    cd formal
    sby -f -d ../build/formal/mutant23 mutant23.sby
    sby -f --prefix ../build/formal/mutant25 mutant25.sby

SBY takes the file list relative to the folder it runs in, so the proofs run from `formal/`.

Each command exits with 0 only on PASS. A failed, undecided or timed-out proof is not a pass.

## Model

`kvc_top_formal` and `kvc_slice_formal` wrap the RTL and take every other input as free.

| item | how it is modelled |
|---|---|
| clocks | one formal step per clock half-period: `core_clk` toggles every step and `axil_aclk` every second step, rising together |
| start | every flip-flop and latch at zero, as sign-off's own mutant proofs start |
| `core_rst_n`, `axil_aresetn` | free, but once sampled low they stay low for four core cycles and two `axil_aclk` cycles |
| `scan_en`, `scan_in` | held at 0, as sign-off holds them |
| kit macros | empty boxes, so their read data is free in every cycle |

A proof may also cut a net loose (`cutpoint`), after which the net takes any value in any cycle.
That only adds behaviour, so a property that holds with the cut also holds without it. We cut the
nets that pull keys, values and counters into the proof but do not matter to the property.

| proof | nets cut |
|---|---|
| 23 | the sketch's request inputs (`dispatch_counted`, `dispatch_row_index`) |
| 25, credits | the hash outputs, the outputs of the other three slices, the sketch's bubble and clear-done, the response credit, and in `u_slice_ne` the pending-key match and the keep and clear-other decision |
| 25, slice | the pending-key match, the S2 request's key, version and length, the captured SRAM words and the write buffer's key, version and length outputs |

## Mutant 23

The mutant differs from the RTL only when the sketch's handshake is busy and `counter_index` no
longer matches the held bank, word and lane. The AXI side loads `counter_index` only when it decodes
a new SKETCH_VALUE read, at least one `axil_aclk` cycle after `sk_req` (`counter_request`) has
fallen, and the core side leaves the busy states at the first core edge that sees `sk_req` low. With
`axil_aclk` at half the core rate, the index therefore never changes while the core side is busy.
The proof asserts that the held index equals `counter_index` in every busy state, and `abc pdr`
proves it. The clock relation is essential here, since a `core_clk` that stops while `axil_aclk`
runs lets a new index arrive during the handshake.

## Mutant 25

Slot 6 only counts as an extra clearer of way 1 when it writes way 1 and still clears way 0. Then
either its own write to way 1 is still live, or a younger kept SET of the same set and way has taken
it over and is still live, because entries drain oldest first. A live writer of a way hides its
clearer from the way decision, so `kvc_way` decides as before. The argument needs every SET to find
a free slot at S0, which the credit loop guarantees, so the proof has two tasks.

* `credits` proves at `kvc_top` that a SET reaches S0 of `u_slice_ne` only while a slot is free.
  The inductive invariant counts every credit of slice 1 (the top's counter, the dispatch and S0
  registers, the buffered entries, the release registers and the credits still owed after reset)
  and bounds the sum by 8. It also ties the reset registers to the last eight samples of
  `core_rst_n`, so that a reset of the top is always seen before the slice's.
* `slice` takes a free slot at S0 as its assumption and repeats the way decision of `u_slice_ne`
  with the mutant's clearer. The two decisions must be equal in every cycle. The invariants say
  that a live clearer always has a live writer of the same way and set that is not older, and
  that the age order and the drain candidate are consistent.

Both tasks use k-induction with yices at a depth of 4 steps (two core cycles).

## Results

| proof | engine | result | run time |
|---|---|---|---|
| 23 | `abc pdr` | PASS | 5 s |
| 25, credits | k-induction, yices | PASS | 8 s |
| 25, slice | k-induction, yices | PASS | 1,151 s |

Nearly all of the time goes to the induction step of the slice task.

## Sketch rows of the hash

`kvc_hash_formal` holds two copies of `kvc_hash`, on a free key and on that key XORed with a free
nonzero difference in its low 32 bits, and asserts that some row index differs. So no two keys
that differ only in bits 31:0 share all four sketch counters. `make formal-hash` runs
`scripts/prove_hash_rows.sh`, which has Yosys write the miter as CNF and CryptoMiniSat decide it.
The row hash is a set of parity trees, which CDCL solvers alone do not settle. SymbiYosys in mode
prove, with yices and with `abc pdr`, was still undecided after 600 s on this miter. CryptoMiniSat
finds the parity constraints in the CNF and solves them by Gaussian elimination.

The script also proves the property false for 64-bit differences, since 40 index bits cannot
separate 2^64 of them, which shows that the miter can fail.

| proof | solver | result | run time |
|---|---|---|---|
| 32-bit differences | CryptoMiniSat 5 | UNSAT, so the property holds | 7 to 10 s |
| 64-bit differences | CryptoMiniSat 5 | SAT, as it must be | 7 to 10 s |
