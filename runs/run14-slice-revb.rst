Run 14: kvc_slice revision B, second attempt
============================================

Attempt 1 (commit 61fd54f) failed sign-off at -0.215 ns of setup at SS and 95 slew pins
over 120 ps at SS, while the ECO itself had estimated +10.1 ps and 14 slew pins. Both
classes had one cause. The ECO read revision A's SPEF and nothing else, so the resizer had
no parasitic source for the nets it made or changed (EST-0027, "Using wire load models",
five times in the log) and timed them without wire. It had also freed HB1xp67 before
repair_design, which then took the delay cell as its slew and wire buffer: 115 of the 155
new cells were HB1xp67 (66 wire*, 17 load_slew*, the rest hold). 91 of the 95 SS slew pins
sat on nets that these cells drive; load_slew11078 drove the enable of
u_meta_capture_gate/u_icg at 0.329 ns with 13.9 fF. The failing SRAM write-enable path
(s0_key[81] to u_value_high_way0/u_macro/we_in) crossed four of them, wire11102,
wire11101, load_slew11025 and wire11024, for 0.41 ns of cell delay. Its slack was at least +30.2 ps
on revision A under revision B constraints. No hold cell was on it, and the clock-gate
enables were reachable for repair: the gates were left free and kept their size. The
remaining two pins were the output wb_urgent and its driver place4329 (BUFx3, revision A's),
which repair_design passes over.

The second attempt (run 14) changes eco/revb.tcl. It takes global-route estimates with estimate_parasitics
-global_routing after global_route -start_incremental (before it, repair_design stops with
EST-0104) and reads the SPEF over them, so that unchanged nets keep sign-off's parasitics
and changed ones get a routed estimate. HB1xp67 is barred except inside hold repair and the
delay-cell chain. Transition repair uses a 10% slew margin, and setup repair and the setup
guard of hold repair a 20 ps margin. Setup is repaired again after hold repair. After
legalization there is one more round of transition, setup and hold repair, and drivers that
remain over the limit take the next size of their own cell (place4329 to BUFx4). The
legalization is a proc, run twice. The ECO prints the cell area added. flow/revb.mk now
chooses the parasitics explicitly (KVC_REVB_PARASITICS, sign-off's by default). The stage
stops if they are older than revision A's database, and hashes them without their *DATE
line.

The ECO ended with +21.0 ps of setup at SS, +3.1 ps of hold at FF and no slew pin in its
own view. Routed and extracted by the flow (slice-revb-check), setup was +4.4 ps at SS and
hold -0.2 ps at FF. Sign-off's timing agrees to the tenth of a picosecond: setup +0.0044 ns
at SS in func (s0_key[46] to u_value_high_way1/u_macro/ce_in, now through BUFx buffers),
+5.609 ns in shift, and no setup miss in any mode or corner. Two misses are left, each on a
single pin. Hold at FF is -0.0002 ns on the scan path u_wbuf/g_slot[4].value[117] QN to
g_slot[1].value[88]/SI, a direct connection with no cell of the ECO on it. It is the same
endpoint as attempt 1's worst FF hold (+0.87 ps there); the ECO saw +3.1 ps, and routing
took 3.3 ps of it. The output wb_urgent has a slew of 152 ps at SS, 133 at TT and 123 at FF. Its
driver place4329 stands at x = 64 um and the pin at x = 143.5 um, so the 80 um wire sets
the slew at the far end. Upsizing the driver to BUFx4 did not help, and attempt 1 already
had it at 138 ps.

Before and after
----------------

=============================  ==================  ==================
figure                         attempt 1           attempt 2
=============================  ==================  ==================
ECO view: setup SS / hold FF   +10.1 / +3.1 ps     +21.0 / +3.1 ps
ECO view: slew pins            14                  0
cells added / resized / moved  155 / 7 / 1         272 / 12 / 9
cells removed                  0                   1 (hold8577, by setup repair)
area added                     not printed         33.45 um2, 0.89%
nets rerouted by the ECO       301                 474
ECO time                       7,542 s             8,191 s
flow routed: setup SS          not run             +0.004 ns
flow routed: hold FF           not run             -0.000 ns (-0.2 ps)
sign-off setup SS func         -0.215 ns           +0.0044 ns
sign-off hold SS / FF          +0.017 / +0.001 ns  +0.017 / -0.00019 ns
sign-off slew SS / TT / FF     95 / 36 / 3         1 / 1 / 1 (wb_urgent)
sign-off verdict               FAIL (26 passed)    OPEN (26 passed)
=============================  ==================  ==================

Failed or unchecked
-------------------

- Hold at FF, -0.00019 ns on u_wbuf/g_slot[1].value[88]/SI, in func and shift (1 of 12,757
  endpoints). For the next run, raise the hold margin at FF from 3 ps to at least 6 ps. The routing drift was 2.2 ps in
  attempt 1 and 3.3 ps here. Another option is a delay cell on that SI pin, where shift
  setup has 5.6 ns to spare.
- Slew on the port wb_urgent (152 ps at SS). It needs a buffer near the pin: insert_buffer
  on the port net with -location about 10 um from (143.5, 0.1). A larger driver at x = 64 um
  does not help.
- Each of these would cost another reroute, about 2 h 15 min at 4 threads (detailed route
  was 2 h 03 min of the 8,191 s), so neither went into this attempt.
- The whole sign-off (-j 4, --record) started at 17:14 UTC stopped after its first 12 checks,
  when the shell that had started it ended, and left no report. By then placement, grid,
  size, structure, design, frozen, lvs, equiv, parasitics and corners had passed, electrical
  was OPEN on wb_urgent in both modes at SS, TT and FF, and slack was OPEN (34 of 36 items;
  hold/func/FF and hold/shift/FF under kvc_slice_revb:slack). drc, bench, gatesim, mutants,
  power and ir were not judged. The whole run was started again at 18:04 UTC (-j 4,
  --record) and ended in 2,470 s with SIGNOFF OPEN: 26 checks passed (drc, lvs, equiv, frozen,
  routing, ir, power, bench, gatesim and mutants among them), and slack, electrical and goals
  are open under the three kvc_slice_revb rows.
- The ECO's pre-route estimate still reads about 17 ps of setup high against the routed
  result (+21.0 against +4.4). The global-route estimate does not show the detours that
  the router takes around the 474 rerouted nets and their neighbours.
