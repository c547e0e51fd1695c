Run 24: the top laid out again on the new synthesis, and flat timing's hold list
================================================================================

Run 23 left the third clone (``/var/cache/kvc/release24``) with the top synthesized again
(commit 91ee108: the sketch's register arrays kept as registers) on the routed slice's views,
placed and through its tree stage; its global route had stopped when that session ended. This
run resumed it there. Thread counts as pinned: twelve at the top, four for revision B. Figures
name the parasitics they were read with: the flow's extraction, or sign-off's.

How it ran
----------

* 06:53 UTC on 2026-12-27: the clone pulled to 11d4d6e (documents only since feaf474) and
  ``make top-views`` started again; every stage through the tree read "unchanged".
* 07:15: global route done (1,322 s for the stage, both its processes); 09:18 detailed route
  done (7,280 s).
* 09:18: a watcher stopped that make as the ECO began, pulled the clone to a812cbc (flat
  timing's hold list and the corrected port reference, below) and started ``make top-views``
  again, so that the ECO and the last round run with the landed scripts. Route and earlier
  stages read "unchanged".
* 09:30: the slice's revision B started again in the clone (``make KVC_REVA_STAGES=0
  slice-revb-views``, four threads): its ECO script is one of the stage's inputs, and it
  changed for the top's flat list. Its whole sign-off follows it in the same script.
* A third script waits for the top's views, then runs the top's whole sign-off with the own
  checks beside it, and after that the top's revision B and its sign-off.
* CI (``.ci/run`` in a fresh clone, empty HOME) passed in 1,130 s on de926ff beside the top's
  detailed route.

Global and detailed route
-------------------------

=========================================  =========================================================
item                                       figure
=========================================  =========================================================
global route                               no overflow on any layer (M2 44.3%, M3 36.6%, M4 42.8%);
                                           679,731 um after the stage's second routing process
estimate after the stage's repairs         setup -2.5 ps at SS, hold -3.0 ps (global-route
                                           parasitics)
detailed route                             0 violations after nine passes (27,694, 4,752, 3,870,
                                           266, 71, 3, 1, 1, 0), 7,280 s; 576,097 um, 645,335 vias
routed, flow extraction                    setup -2.4 ps at SS, hold +4.7 ps at SS and -0.0 ps at FF
=========================================  =========================================================

Run 22's layout of the previous synthesis read setup -65.3 ps at SS after its detailed route.

The post-route ECO
------------------

From the flow's extraction of the routed database (``eco_hold.tcl`` then ``eco_top.tcl``):
185 cells to a slower threshold voltage in two swap rounds for hold (SS +4.7 to +8.9 ps), 3
transition drivers to a faster one, then 6 cells to a faster one on the paths under 5 ps of
setup (SS -2.4 to +5.2 ps). The edit put 4 delay cells in front of the 4 endpoints still under
4 ps, resized one output driver and put 8 transition buffers halfway along slice output nets
(``u_slice_ne/sres_valid`` to ``g_return[1]``'s clock-gate enables, ``u_slice_sw/sres_value``
bits 131, 132 and 157) and one top net. 238 nets were rerouted, 216 of them split on a pin,
in nine passes (3,404, 2,811, 2,811, 83, 11, 11, 2, 2, 0 violations); the stage took 7,224 s.
The router's passes 0 to 2 match run 23's ECO reroute (3,417, 2,812, 2,791) closely, for half
as many nets; where those violations lie was not read.

The last ECO round
------------------

``eco_final`` ran with the landed scripts. Flat timing of its extraction with the routed slice's
netlist and SPEF (``scripts/flat_timing.sh --hold-list 2``, 7 minutes) passed in both modes at
both corners: setup +0.005 ns at SS (func) and +5.318 ns (shift); hold +0.007 ns at SS and
+0.002 ns at FF in func, +0.007 ns and +0.005 ns in shift. Its hold lists were empty.

The top's own timing of the same extraction read setup +4.8 ps at SS, hold +7.3 ps at SS and
+4.0 ps at FF, so no endpoint was listed. The transition step listed four drivers within 1% of
the limit: three buffers took the next size, and ``hold26890`` (an HB1xp67 driving two
``u_promote/g_recent[*].entry_key[71]`` inputs) has no larger size and was left. The slices'
master was swapped to a copy of the same routed abstract under a library of its own, with no
net inside a new obstruction, and the old master removed.

Flat timing's hold list and port reference
------------------------------------------

Run 23's flat timing failed hold at FF on paths that sign-off passed, and no step of the flow
read flat timing. Two causes were found on run 23's final databases (release22):

* ``scripts/flat_timing.sh`` took the port budgets' reference from every register it saw. The
  constraints set each port's budget against ``at_mean_arrival``, the register nearest the mean
  clock arrival. Sign-off times each slice as a block and leaves blocks out of that mean; flat
  timing, with the slices linked as netlists, counted their flip-flops too and took
  ``u_slice_se/s1_key[114]`` at 370.2 ps at FF as the reference, 14.4 ps ahead of the top's own
  (``u_merge/pick[251]`` at 384.6 ps in a session with the slices as views). Every input port
  read 14.4 ps less hold. The check now reads the constraints with the top's own registers
  alone. On the same databases: setup +0.016 to +0.007 ns at SS (sign-off +0.0072 ns); hold at
  FF -0.009 to -0.003 ns in func, -0.011 to +0.004 ns in shift.
* The slice's Liberty view gives one hold and one clock-to-output figure a pin, taken with an
  ideal clock edge (``hold_rising`` on ``scan_in[4]``: 126.9 ps rise, 134.6 ps fall at FF). The
  top's tree reaches ``u_slice_sw/core_clk`` with 91.7 ps of slew at FF, and the slice's first
  clock buffer then takes 65.1 ps with the wire. On ``scan_in[36]`` into ``u_slice_sw`` the
  view's hold requirement is about 20 ps less than flat timing's. What is left after the
  reference fix is on slice outputs into the top's return registers: -3 ps at FF, where the
  top's own timing reads +0.2 ps.

``scripts/flat_timing.sh --hold-list PS`` now writes each hold endpoint under PS ps with the
top pin where a delay cell would go: the endpoint if it is in the top, or the slice input pin
that the path enters by. The last ECO round (``eco_final``) runs it on its extraction and
puts delay cells before each such pin, one for each 10 ps of miss at FF, at most three, where
setup has 40 ps plus 30 ps a cell. Revision B's top ECO runs it first on revision A's top with
the slice's revision B netlist and adds the difference between flat timing and its own timing
at each listed pin when it counts delay cells.

Probes, on run 23's final databases, not on this run's layout:

* the list step, with the hold list from before the reference fix: 22 endpoints from the top's
  own timing and 68 pins more from flat timing; the edit step without its reroute put in 91
  delay cells, legalized with at most 4.2 um of displacement;
* after the reference fix the list holds 58 endpoints under 2 ps at FF in func and none in
  shift;
* revision B's part, up to its list of differences: 1,015 pins in flat timing's lists (before
  the reference fix), 639 read worse flat than in the ECO's own session. The largest
  differences, 22 to 49 ps, were on input ports and slice scan inputs and came from the port
  reference.

The slice's revision B
----------------------

Run again in the clone on revision A's routed slice and sign-off parasitics (copied from run 23's
clone), four threads: the ECO stage took 5,592 s with run 21's figures (504 cells added, 12
resized, 8 moved, 916 nets rerouted to 0 in seven passes: 4,462, 783, 739, 57, 16, 12, 0), finish
147 s and views 91 s. Its whole sign-off (``signoff run signoff/kvc_slice_revb.toml --record -j 4``,
1,788 s): **SIGNOFF PASS**, 28 passed; setup +0.0320 ns, hold +0.0022 ns, 0.037% of cells moved.

At landing
----------

The last ECO round was rerouting 147 nets (3 resized drivers, 141 nets split on a pin; 1,605
violations after the first pass). Finish, views, the top's whole sign-off with the own checks
beside it, then the top's revision B and its sign-off follow in the clone's scripts while the
machine stands. None of their figures is in this record.
