Run 12: the slice's tree, hold cells and repair at global route
================================================================

Runs 10 and 11 left the slice OPEN on setup (-0.016 ns at SS on two paths from ``s0_key[35]``
to a value SRAM's address) and on slew (103 pins over 0.15 ns). Both came from the tree stage.
The write-buffer slots' clocks spread over 60 to 80 ps, so thousands of paths sat near hold and
took hold cells, hold repair left its HB1xp67 cells at the driver up to 61 um from their load,
and the stage's repair ran on placement parasitics only, because repair at global route could
not legalize in the logic strip.

This run compares the flow of the last commit (built alongside from the same synthesis and
placement, 8 threads, called "before" below) with the changes of this branch. Every figure
before routing comes from scratch timing sessions on the stage's database, one corner a
session, mode func.

The clock tree
--------------

Each slot gate drove its 415 registers along the whole strip, and the builder hung the slot
branches at the early and the late ends of the tree. At the slow corner the slot registers
spread 306 to 407 ps, while the ungated registers spread 341 to 380 ps::

    grp slot2 n 415 min 325.9 mean 366.1 max 406.9
    grp top   n 2379 min 341.2 mean 360.9 max 380.0

Two changes in the tree stage address this:

- ``flow/scripts/pre_cts.tcl`` gives every clock gate a copy for each group of its registers,
  halving the group along its longer side until it spans at most 45 um
  (``KVC_ICG_CLONE_SPAN``). The 13 gates became 111, each beside its registers, on the same
  clock, enable and test enable.
- ``flow/scripts/post_cts.tcl`` runs ``flow/scripts/clock_balance.tcl`` in tree mode on the
  slice: a net whose sinks all arrive more than 8 ps ahead of the 90th percentile gets a
  BUFx12. The port registers' branch is kept out (``KVC_BALANCE_KEEP``), because it launches
  the S0 key compare, which is the slice's critical setup path. Leaf buffers more than 15 um
  from the centre of their flip-flops are moved there first.

Hold repair after the tree stage (fast corner, 10 ps margin):

=====================================  ==========  ==========================  ==========================
tree stage                             skew at SS  hold endpoints / buffers    buffers on shift inputs
=====================================  ==========  ==========================  ==========================
before                                 101 ps      2,052 / 3,800               1,293
gates copied                           58 ps       1,202 / 2,071               482
gates copied, early leaves delayed     35 ps       1,551 / 2,259               not counted
=====================================  ==========  ==========================  ==========================

The skew is over every register and SRAM clock pin, with placement parasitics. Delaying the
leaves cost some hold buffers back. Before repair, 139 SRAM write-data pins missed their
50 ps hold against 27 with the gates copied alone, since the SRAM branch was delayed with the
early leaves. Shift inputs still take about a fifth of the hold cells. The chains are
restitched leaf by leaf after the tree as before, and the shift paths that miss were not
traced further in this run.

Hold cells and slew
-------------------

Hold repair puts each delay cell at the driver and leaves the wire after it. Legalized with a
reach of 1,500 um, 326 hold cells of the unchanged flow stood more than 10 um from their load,
the farthest 61 um. The tree stage now moves every chain of hold cells onto its endpoint, so
the driver's own net takes the length, repairs hold once more (47 cells) and legalizes with a
reach of 10 by 3 um, then 8 by 40 um, before the long one. The channels are 6 um wide and
full at their north end, so the second reach runs along them. Afterwards 54 hold cells stand
more than 10 um from their load, the farthest 21 um.

The slew misses of run 10 at the slot leaf buffers had the same cause: with the gates copied,
one leaf buffer was still placed 73 um from its 17 flip-flops and broke the limit on all of
them at global route (166 ps). Moving far leaf buffers to their flip-flops cleared it.

Repair at global route
----------------------

With the hold cells at their endpoints and the leaves in place, the stock repair at global
route legalized within the default reach, so ``flow/kvc_slice/route.mk`` turns it back on. It
fixed 11 slew violations with 23 buffers, repaired setup to a 60 ps margin (13 buffers, 4
gates cloned) and added 583 hold cells. Global routing had no overflow (36.5% of the tracks in
use).

The setup path
--------------

At global route the unchanged flow met setup by only 26 ps, on the path that misses after
routing::

    400.2 ^ s0_key[37]$_DFF_P_/CLK        (port registers' branch, 33 ps after the mean)
    524.4 ^ hold10285/Y (HB1xp67)          51.8 ps, a hold cell on the key's QN
   1069.6 v place5801/Y (BUFx2)            s0_read after the 8-slot key compare
   1331.3 ^ u_value_high_way1/u_macro/addr_in[2]

Three causes show: the port branch was late, a hold cell sat on the key's functional net,
and the address fans out over the whole macro row behind three buffers. The tree stage now
leaves the port branch at the builder's arrival and puts hold cells on 12 of the 136 key and
set registers' QN nets, against 26, and the repair at global route works the path to 60 ps.
That repair's hold pass then put cells on 73 of those QN nets, so the margin is spent partly
on them. No RTL change is called for at this point.

================================  ===========  ===========
global route, SS, func            before       run 12
================================  ===========  ===========
setup WNS                         +26.4 ps     +60.9 ps
hold WNS (FF)                     -36.8 ps     +10.0 ps
pins over 0.15 ns (SS)            61           0
skew, registers and SRAMs (SS)    122 ps       43 ps
skew (FF)                         109 ps       29 ps
register clock slew at TT         not read     54 ps at most
hold cells                        3,800        2,842
logic strip density               76%          76%
================================  ===========  ===========

The strip
---------

The strip is as full as before: 1,771 um2 of cells in its 2,332 um2 after global route, the
meta region 68%, and the channels 46 to 62% of their width including the pin keep-outs. What
changed is where the added cells go, so that legalization at global route stays local. The
channels still have room, and the 1 um pin keep-outs on each channel face take 588 um2, but
neither the keep-outs nor the outline were changed in this run.

The ECO stage
-------------

``flow/scripts/eco_repair_slice.tcl`` is removed, since its slew and setup work is now done at
global route. The neighbour reroute moved to ``flow/scripts/eco_reroute.tcl``, which
``flow/scripts/eco_hold.tcl`` sources at both levels. When detailed routing stops with
DRT-1231, every net of the named pin's instance is rerouted too and routing runs again.

Detailed routing
----------------

Detailed routing started from the global route above at 8 threads while the other build used
the rest of the machine. It followed the unchanged flow's course and ended with no violation
after 6,890 s (the unchanged flow took 49 minutes on a quieter machine)::

    unchanged flow  9,962   1,705   1,207   32   2   2   1   0
    run 12         10,818   1,823   1,337   36   5   5   0

The hold ECO stage's extraction of the routed slice (``flow/scripts/eco_hold.tcl``, analysis
step) gives:

==============================  ==============  ===========
routed, flow's extraction       before          run 12
==============================  ==============  ===========
setup WNS, SS                   +1.3 ps         +30.0 ps
hold WNS, SS                    +11.1 ps        +15.7 ps
hold WNS, FF                    -29.5 ps        -1.8 ps
endpoints under 4 ps of hold    305             38
ECO delay cells                 478             38
==============================  ==============  ===========

Of the 38 endpoints, 37 are write-data pins of the value SRAMs and one is a pin register.
The first ECO edit stopped in its placement check (DPL-0033) on all 38 new cells: insert_buffer
names a cell in its load's hierarchy (``u_value_high_way1/kvc_eco_hold_<N>``), so the script's
pattern missed them, locked them where they were put, on the SRAM pins, and left them
illegal. The pattern now matches any hierarchy. The unchanged flow's ECO, whose endpoints were
flip-flop pins, did not meet this.

The corrected edit legalized the 38 cells and rerouted 693 nets (the unchanged flow's ECO
rerouted 8,224), but detailed routing stopped once more on a scan enable pin far from any
new cell::

    [ERROR DRT-1231] Pin u_wbuf/g_slot\[7\].value\[1\]$_DFF_P_/SE does not have access point

The retry in ``flow/scripts/eco_reroute.tcl`` did not take it, because the Tcl error carries
only the code ``DRT-1231`` and not the message with the pin, so the script rethrew it.

The cause of DRT-1231
---------------------

The failing pins are not near the new cells. The router cuts a wire where its routing window
ends, on a gcell line (570 nm apart here), and the database keeps the cut. In the slice of run
11's flow, ``stored_value_low[121]`` reaches ``s3_value[121]/D`` on M2 in two pieces that meet
at x = 84.930 um, which is gcell line 149, inside the pin (84.902 to 85.054 um), while the pin's
only access point lies at 84.933 um, across the line. An incremental detailed route whose window
ends on that line then holds the end of the wire on the pin but none of its access points, and
stops. The error came in the pass whose windows end on that line (pass 2), in the hold ECO and in
the revision B ECO alike. A scan of the routed slice found 24 nets whose wires end on a gcell
line inside one of their own pins.

On a copy of that routed slice, an ECO of three delay cells at least 20 um from all 24 pins
stopped with the same DRT-1231 on ``s3_value[121]/D`` in pass 2 (147 nets rerouted). With the
24 split nets rerouted as well, it ended with no violation (594, 165, 147, 1 and 0 after the
passes, 61 minutes at 2 threads). ``flow/scripts/eco_reroute.tcl`` now scans every signal wire
for such splits and reroutes those nets with the rest, and the retry on the error is dropped.
The neighbour rule (every net within 1 um of a new cell) is kept, though it does not address
this cause; whether it can go was not tested.

The slice's ECO then ran with the scan on this run's layout: 38 delay cells, 28 split nets,
717 nets in all. Its detailed route had 2,166, 1,202, 972 and 785 violations after its first
four passes when this record was written.

What did not run
----------------

The hold ECO had not completed when this record was written, so finish, views and the whole
sign-off run had not run on this layout, and the slice has no sign-off figures from this run. The build folder was started
from the other build's synthesis and placement, and the tree, global-route and routing stamps
were written again after comment-only edits to ``flow/scripts/post_cts.tcl`` and
``flow/kvc_slice/backend.mk`` and after ``flow/scripts/clock_balance.tcl`` joined the tree
stage's inputs, once the recorded hashes had been reproduced from the files as run.
