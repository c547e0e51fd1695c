==========================
Revision B ECO
==========================

Revision B is the closed revision A layout of ``kvc_slice`` and ``kvc_top`` brought to the next
stepping's sign-off rules by an ECO on the routed databases. Two figures change (pineapple-kvc
Specification, Budgets):

=================================== ============ ============
item                                revision A   revision B
=================================== ============ ============
hold uncertainty, every clock       5 ps         10 ps
hold uncertainty, between clocks    25 ps        30 ps
setup uncertainty                   30 ps        30 ps
maximum transition                  150 ps       120 ps
=================================== ============ ============

The stricter hold figure adds 5 ps to every hold check, so endpoints that revision A closed with
less than 5 ps to spare miss again. The lower transition limit catches long nets behind small
drivers, mostly hold delay cells placed away from their load and the leaf clock nets of the
write-buffer slots in the slice.

What stays
==========

The RTL, the SRAM and register-file placement, the pins and the clock tree are frozen, and
revision A's RTL and scripts are not changed. At each level the ECO may add at most 4% of cell
area and move at most 5% of the cells, and setup must keep zero WNS in every mode (pineapple-kvc
Specification, Revision B). Cells may be added, resized or moved within that budget.

=================== ==================================================================
frozen item         how it is kept
=================== ==================================================================
RTL and logic       only buffers, delay cells and sizes change; registers keep names
pins and ports      no pin moves; a far output net may take a repeater inside the die
SRAMs, slices       no step moves a macro; the budget check fails if one moved
clock tree          clock nets and the buffers that drive them are set dont_touch;
                    registers keep their size during setup repair
other cells         locked during legalization, so only new and resized cells move
=================== ==================================================================

Sign-off's ``frozen`` check compares each level with the revision A database the ECO started
from, keeping logic, ports, pins, outline and clock tree. ``scripts/check_eco_budget.sh`` measures
the added cell area and the moved cells against the same database and fails above 4% or 5%.
Taps, fill and decap are left out of both figures, since the ECO places fill again.

The ECO
=======

Both levels run the same script, ``eco/revb.tcl``, in one OpenROAD session, on four threads at
the slice and on the top's own twelve at the top (``flow/handoff.mk``):

#. Read revision A's routed database, the revision B constraints, and revision A's parasitics
   as sign-off extracted them (the slow corner at maximum RC, the fast one at minimum RC). Where
   the level's sign-off run is missing or older than the database, the flow's own extraction
   serves both corners.
#. Set dont_touch on the clock nets and on the buffers and inverters that drive them. Clock gates
   stay free, since their enables are data loads that repair must be able to buffer.
#. Remove the fill, open an incremental global route and estimate the parasitics of every net
   from it, then read sign-off's SPEF over them. Unchanged nets keep sign-off's figures, and a
   net that repair makes or splits is timed with its global route, never without wire.
#. Repair transition with a 10% margin (``repair_design``), then setup with a 20 ps margin and
   the registers held at their size, then hold with a 6 ps margin (``repair_timing -hold``),
   then transition and hold once more. HB1xp67 is allowed inside hold repair only, since as a
   wire or slew buffer it drove 14 fF at 0.33 ns. Endpoints that hold repair leaves get a chain
   of up to four HB1xp67 delay cells in front of them where setup has 40 ps to spare. At the
   top, the hold that counts there is the ECO's own plus the difference by which flat timing
   read that pin worse before the ECO: ``scripts/flat_timing.sh --revision B --hold-list 6``
   runs first, on revision A's top with the slice's revision B netlist, and lists each pin
   under 6 ps, an endpoint in the top or the slice input pin that a path enters a slice by.
   The slice's Liberty view gives one hold and one clock-to-output figure a pin, taken with
   an ideal clock edge, while the top's tree reaches the slices' clock pins with up to 92 ps
   of slew at FF; run 23's paths out of the slices read 3 ps worse flat. Each hold
   repair may add buffers up to 10% of the instances. Setup is repaired once more after hold.
   Clock gates take back their own size if repair changed it.
#. Lock every unchanged cell, legalize, and unlock them again. Legalizing moves new cells by
   up to 25 um, so one more round of transition, setup and hold repair follows. Drivers still
   over the limit then take the next size of their own cell, and an output port more than
   60 um from its driver gets a BUFx4 halfway along the wire. Then the cells are legalized a
   second time.
#. Remove the wires of every net on a new or resized cell and of every net whose stored wire
   is cut on a gcell line inside one of its own pins (the scan ``kvc_eco_split_nets`` of
   ``flow/scripts/eco_reroute.tcl``, which the hold ECO of revision A shares), clock nets aside,
   close the incremental global route, and route in detail. Such a cut wire leaves the next
   routing window a pin without access point, and the router then stopped with DRT-1231.
#. Place fill, connect the supplies, and write ``5_route.odb``. The flow's own finish and GDS
   steps then write the database, netlist, SPEF and GDS.

Transition repair runs more than once, because the hold cells it puts in can themselves drive a
load too far away. The margins cover the difference between the global-route estimate and the
routed net. In the slice's second attempt that difference took 3.3 ps of hold from one scan
input whose 3.1 ps margin the ECO had seen, and it put the output ``wb_urgent``, 85 um from its
driver, at 152 ps where the estimate had read under the limit.

Note that the ECO cannot mend a clock pin over 120 ps, because every clock net is dont_touch. In
the routed slice before revision A's hold ECO, the leaf clock buffers of the write-buffer slots
sit up to 40 um from the BUFx12 that drives them, and their inputs see about 250 ps at SS. Those
pins need a change to the clock tree, which revision B freezes. The clock tree is also why hold at the top still depends on the
slices' clock insertion as revision A left it, and the slice's hold margin of 6 ps only just covers
the 4 to 6 ps by which hold inside a block reads worse in flat timing than alone.

The slice goes first. Its revision B views (abstract, Liberty at each corner, netlist, SPEF and
GDS) are written from its final database as in revision A. The top then reads them: its slice
instances take the revision B abstract in place of revision A's, which the top's database
still holds, and the top is timed with the revision B Liberty.

Running it
==========

::

    make slice-revb slice-revb-views slice-revb-check
    make top-revb top-revb-check
    signoff run signoff/kvc_slice_revb.toml --out build/signoff/kvc_slice_revb
    signoff run signoff/kvc_top_revb.toml --out build/signoff/kvc_top_revb

The results go to ``build/kvc_slice_revb`` and ``build/kvc_top_revb``, with revision A's
database and synthesized netlist copied to ``reva/`` in each. ``KVC_REVA_STAGES=0`` takes
revision A's results as they stand instead of bringing its stages up to date first.

Results
=======

Figures from run 21, a clean checkout (``runs/run21-release.rst``), signed off (SIGNOFF PASS)
at the slice; the top's revision B has not run on the layout to be handed off.

================================ ======================== ==============
item                             kvc_slice                kvc_top
================================ ======================== ==============
revision A under revision B's    setup +43.8 ps at SS,    not yet run
constraints, the ECO's view      hold +0.3 ps at FF,
                                 229 pins over 120 ps
cells added                      504                      not yet run
cells resized                    12                       not yet run
added cell area                  48.32 um2, 1.29%         not yet run
cells moved                      8 of 21,186, 0.04%       not yet run
nets rerouted                    916                      not yet run
setup WNS, SS                    +0.0320 ns (func),       not yet run
                                 +5.617 ns (shift)
hold WNS, SS and FF              +0.0215 ns, +0.0022 ns   not yet run
pins over 120 ps                 none at SS, TT and FF    not yet run
DRC                              0                        not yet run
================================ ======================== ==============
