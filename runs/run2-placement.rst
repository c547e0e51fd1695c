Run 2: placement after the merge pick change
============================================

Commands: ``make -f flow/flow.mk KVC_BUILD=build top-place slice-report top-report``, then
``scripts/check_floorplan.sh`` and ``signoff run ... --early`` at both levels. RTL and flow as
of commit 71302c0 (merge pick by return valids, ``global_connect`` after placement, typical
slice view), 4 threads, fixed seed. Stage times: slice synthesis 31 s, floorplan 58 s,
placement 201 s, views 25 s; top synthesis 63 s, floorplan 90 s, placement 462 s.

============  ===========  ==========  ===========  ===================================
level         setup WNS    setup TNS   hold WNS     worst setup path
============  ===========  ==========  ===========  ===================================
kvc_slice     +0.048 ns    0.000 ns    +0.015 ns    ``s0_key[117]`` to a value SRAM address
kvc_top       +0.171 ns    0.000 ns    +0.015 ns    ``prm_ready`` port to the report queue
============  ===========  ==========  ===========  ===================================

Slow corner, ``func``, scan flip-flops, clock gates, 5% derates, 30 ps setup uncertainty,
estimated parasitics, ideal clocks (``runs/excerpts/*_placed_run2.txt``). The top gained
302 ps on its worst path against run 1 and has no failing endpoint. The slice is unchanged
from run 1, as its inputs were.

Checks on the placed databases:

- ``scripts/check_floorplan.sh``: kvc_slice 17 passed, 0 failed; kvc_top 21 passed, 0 failed.
  Supply pins are now all connected. Scan chains are reported as not stitched (a note until
  stitching lands).
- ``signoff run signoff/kvc_slice.toml --early .../3_place.odb``: lock, placement (taps),
  exceptions, constrained and sdc pass (SIGNOFF PARTIAL).
- ``signoff run signoff/kvc_top.toml --early .../3_place.odb`` and on ``1_2_yosys.v``: the same
  checks pass (SIGNOFF PARTIAL). The slice is timed by the Liberty view of its placed
  database, so the top's slack leaves out paths inside the slices.

Not run: clock tree synthesis, routing, the whole sign-off.
