===========================
pineapple-kvc Design Review
===========================

The architecture plan was reviewed before design work began, by reviewers who had only the requirements and
the plan. Each finding below comes with the case that fails, and the plan was fixed before the RTL was
written. A second review of the fixed plan found cases C1 to C5. The fixes are part of the pineapple-kvc
Specification, and the ports and outcomes are in the pineapple-kvc Interface Specification.

Bench runs are named by their ``+test`` argument, and directed cases by their case name. Each case runs from a
fresh core reset.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A kept SET drains in the same cycle as an older SET to the same slice is rejected, and a single release
       pulse returns one credit for two free entries. After a few such pairs the top has no credit left and
       ``req_ready`` stays low.
     - high
     - ``wb_release`` is a 2-bit count of the entries freed in the cycle.
     - case r1_drain_reject (drain and reject together at least five times, then a SET to that slice
       completes), and an assertion that credits plus occupied entries equal the depth when the slice is idle
   * - R2
     - After reset every way reads version 0, so a first SET at version 0x9000 is rejected as older, and a new
       key can never replace a key with a higher version.
     - high
     - A key held nowhere accepts any version, and a SET is compared only with its own key's version. A kept
       SET whose key is held in the other way clears that way.
     - case r2_versions (empty and occupied ways after reset at 0x0000, 0x7FFF, 0x8000, 0x9000 and 0xFFFF,
       and a SET whose key is held in the other way)
   * - R3
     - A SET to a slice followed by a GET of its key in every cycle never finds a cycle to drain, so every GET
       misses for as long as the reads continue.
     - high
     - A GET that matched a pending entry skips its read and gives its SRAM cycle to the drain, and a kept
       entry asks the top for a bubble on ``wb_urgent`` (settled in C5).
     - case r3_get_after_set (a SET and 200 GETs of its key, which must hit within 64 requests), and +test=review
       records the throughput of a GET GET GET SET flood to one slice
   * - R4
     - A transport stage on one slice's path only makes a request to that slice and the next request to
       another slice return in the same cycle, so one result is lost or gets the wrong tag.
     - high
     - A stage is added to all four forward and return paths at once, with the merge's slice select and the
       path from the sketch to the promotion decision.
     - case r4_alternate_slices (slices alternating every cycle, tags checked), and an assertion that the merge sees
       at most one result a cycle
   * - R5
     - Statistics counted on ``axil_aclk`` see every second event, so 1,000 hits in 1,000 core cycles read
       back as 500.
     - medium
     - Every counter counts on ``core_clk`` in the unit that sees the event, and the AXI4-Lite slave only reads it.
     - +test=review, AXI4-Lite part: every statistics counter read after a burst of back-to-back events
   * - R6
     - A key at 0x0000 gets SET 0x7000 (kept) and then SET 0xE000, which is newer than the buffered version
       but older than the SRAM's, so the outcome depends on whether the first entry has drained.
     - medium
     - A SET is compared with the youngest kept version of its key, a distance of exactly 0x8000 is not
       newer, and an entry drained between the read and the compare is forwarded.
     - case r6_version_order, run with and without traffic in between, same result, and the Murphi model of the
       write-buffer messages
   * - R7
     - One hot key in every request keeps one bank of every sketch row busy, so the aging sweep never halves
       those banks and a counter read there never returns.
     - medium
     - A sweep step or counter read that has waited 16 cycles asks for a one-cycle bubble.
     - +test=aging (a hot-key flood over two aging intervals in which the counters halve, and a SKETCH_VALUE
       read that completes within the bound)
   * - R8
     - Register files 33.6 um tall in the middle of a 50 um band leave fewer east-west tracks than the nets
       that cross there.
     - high
     - The register files stand at the west end of the band, and the band height is set from the congestion
       map. Run 7 set it to 65 um, with 10 um channels inside each facing pair, which took the overflow from
       13,231 tracks to none.
     - global route of the top at each placement, with its congestion maps before and after (run 7)
   * - R9
     - Treated as a size knob only, a write buffer of two or three entries stalls a SET every third request to
       one slice, because a credit is away for longer than that.
     - medium
     - The depth has a floor from the credit loop and is tuned only above it (the floor as now derived is in
       C5).
     - case r9_set_every_third (a SET every third request to one slice with GETs between, no stall)
   * - R10
     - A supply mesh on M8 and M9 at the top breaks the limit of M7 at the top, which covers supplies.
     - medium
     - The top's metal ends at M7 and a slice's at M6, supplies included, and the die's grid is modelled as
       ``power.sources`` on the top's M7 straps.
     - sign-off routing and ir at both levels

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Key A is held in way 0 when a SET of key B to way 0 is kept. Before it drains, a SET of A to way 1 reads
       the SRAM, still finds A in way 0 and clears way 0 at its drain, which by then holds B, so B is lost.
     - high
     - The keep and clear decision at S2 works on the SRAM words overlaid with every older kept entry of the
       set, including one drained in the cycle before, with one live entry per set and way.
     - case c1_overlay_clear
   * - C2
     - The two clock ports may arrive with skew, and paths between ``core_clk`` and ``axil_aclk`` were timed
       as if the edges were exactly aligned, so a hold or setup failure between the domains would go unseen.
     - medium
     - A maximum skew of 20 ps between the clock ports is stated for integration and added to the setup and
       hold uncertainty between the two clocks in both modes. Lock-up latches are placed where a scan chain
       changes clock.
     - the inter-clock uncertainty in the constraints, checked by sign-off timing in both modes, and the
       Integration Notes; the lock-up latch of chain 76 by ``scripts/scan_shift.sh`` (run 7)
   * - C3
     - A key whose estimate crosses the threshold on a SET or a hit, or whose report is dropped on a full
       queue, is never reported, because later misses do not cross the threshold again.
     - medium
     - Every counted GET that misses with an estimate at or above the threshold is reported, unless its key is
       in the table of recently reported keys, which is cleared at each sweep and by core reset.
     - case c3_promotion_crossing
   * - C4
     - Key A is held in way 0 and a kept SET of key B to way 0 has not drained yet. A GET of A hits on the old
       SRAM word or misses, depending only on drain timing.
     - high
     - A key counts as evicted as soon as a kept SET replaces its way, and a GET hits a way only when no older
       kept entry writes or clears it.
     - case c4_eviction
   * - C5
     - The write-buffer depth was sized from a credit loop of about nine cycles, which leaves out the wait for
       a drain slot. With a SET every second request to one slice, a depth of four to six entries stalls.
     - medium
     - A kept entry asks for a bubble as soon as it is not covered by one (changed in P1), and the depth floor
       is taken from the whole credit loop, which at a SET spacing of two gives 7 entries. The depth is 8.
     - case c5_set_every_second (no stall)

Checked and found sound in the first review: the read-hit latency of 10 cycles against 13, the response-credit
sizing, the two-entry skid buffer with a registered ``req_ready``, the GET against a pending write at S0, the
sketch geometry, the slice area at 56%, the pin counts on the slice's band edge and on the top's west and east
edges, SRAM clock-to-output with the 10% derate, the cell total and the IR split.

Project findings
================

Faults found in the project's own work, from the model check onward, are listed here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The bubble rule of C5 asked for a bubble for nearly every kept SET, even where a free SRAM edge came one
       cycle later. A slice run in scratch gave 4,307 ``wb_urgent`` pulses for 4,448 kept SETs, and the top took
       268 cycles for 200 requests with a SET every second request to one slice and GETs to the others.
     - medium
     - The slice asks for bubbles only once its drain candidate has met two busy SRAM edges in a row.
     - the slice pipeline model, and cases c5_set_every_second and r9_set_every_third
   * - P2
     - The top's first synthesis counted 12,645 flip-flops, about 4,720 of them in a response buffer of 16
       entries.
     - medium
     - The response buffer is sized from its credit loop and holds 12 entries.
     - the flip-flop count of the next synthesis of the top
   * - P3
     - A broken copy of the slice without the pending-key miss at S0 passes a bench whose GET check accepts
       either a miss or a hit inside the 64-request window.
     - medium
     - Case p3_get_behind_set expects an exact miss for a GET accepted right behind a SET of its key,
       new or held. A copy with the S0 miss removed now fails ``+test=cases`` (it returned the older
       version).
     - ``+test=cases``, p3_get_behind_set
   * - P4
     - The four sketch rows were rotations of one fold, so for most key bits they were the same ten index bits
       in another order. After 60 GETs of a key H at a threshold of 50, a first GET of
       C = H xor (1 << 10) xor (1 << 20) missed and was reported with estimate 61, since C shared all four
       counters with H.
     - high
     - Each row index bit is the parity of the key under its own mask, and every row gives each key bit a
       distinct column, so keys one or two bits apart never share a row's counter (Specification, Hash).
     - ``+test=hash_rows`` (also run in ``+test=cases``), ``make formal-hash`` for keys that differ only in
       bits 31:0
