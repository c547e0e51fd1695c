===========================
pineapple-kvc Specification
===========================

Design
======

pineapple-kvc is the hot-item read cache of a 400 GbE SmartNIC, built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C). It takes one request a cycle, a GET or a SET of a 16-byte key, and answers each request in
order. A hash of the key picks one of four cache slices and a set in it. Each slice holds 256 sets of two ways,
with a key, a version, a length and a 32-byte value per way. A SET carries a version and a way and is kept only
when its version is newer than the one the slice holds for that key. A GET of a key whose SET is still waiting
in the slice's write buffer misses rather than return stale data. Each request is also counted in a
count-min sketch, which is halved by a background aging sweep, and a GET that misses with a high enough
estimate is reported to the host for promotion. An AXI4-Lite port at half the core clock sets the threshold
and the aging interval and reads statistics and single sketch counters.

The design has two levels. ``kvc_slice`` holds one quarter of the cache and is laid out once and placed four
times. ``kvc_top`` holds the hash, the sketch, the merge, the promotion queue, the AXI4-Lite slave and the
transport between them. The ports and registers are specified in the Interface Specification.

Pipeline
========

Every request takes the same path at a fixed latency, so results return from the slices in request order and
the merge only has to pick the slice that served each request. Cycle 0 is the cycle in which ``req_valid`` and
``req_ready`` are both high.

===== =========== ===============================================================================
cycle where       work
===== =========== ===============================================================================
0     top, west   slice and set hashed at the port, request captured in the two-entry skid buffer
1     top, west   row indices hashed from the head key, credits checked, hash stage register loaded
2     top, band   transport to the slice pins, slice S0 register loaded at the end of the cycle,
                  sketch read address presented to the register files
3     slice S0    pending-key match against all write-buffer entries, SRAM address and enables
                  driven and sampled by the SRAMs at the end of the cycle
4     slice S1    SRAM outputs valid and registered
5     slice S2    key compares, overlay of older kept buffer entries, version compare, keep or
                  release, hit way
6     slice S3    256-bit way select into the result register at the slice pins
7     top, band   transport, top return register loaded
8     top, east   merge picks the slice named by the in-flight record, promotion decision
9     top, east   response buffer written
10    top, east   ``rsp_valid`` high at the port
===== =========== ===============================================================================

A read hit therefore reaches the port 10 cycles after acceptance, against a limit of 13 cycles. The three spare
cycles are kept for transport stages that placement may call for. A stage is added only
where a placed path needs it, and then on the forward and return paths of all four slices together, with the
same delay added to the merge's slice select and to the path from the sketch to the promotion decision.
Otherwise two slices would return results in one cycle.

Units
=====

kvc_top
   Holds the ports, the four slice instances, the transport registers and the reset pipes. It contains no
   function of its own beyond wiring the units below.

kvc_req_in
   Skid buffer, write-buffer credits (one counter per slice), response credits and the registered
   ``req_ready``. It moves the request at the skid head into the hash stage when the request is a GET, or a SET
   whose slice has a credit, and a response credit is free, and no bubble is being inserted. A GET behind a
   waiting SET waits too, so order is kept. It counts accepted requests and stall cycles.

kvc_hash
   Combinational hash of the 128-bit key, described under Hash below.

kvc_sketch
   Four rows of 1,024 saturating 16-bit counters in eight register files, with the increment, the bypass, the
   aging sweep, the post-reset clear and the AXI4-Lite counter read. It delivers the minimum over the four rows
   to kvc_promote for cycle 8.

kvc_promote
   Promotion decision, the recently-reported table, the report queue and the report counters.

kvc_merge
   In-flight records ``{valid, slice, tag, op}``, the slice pick in cycle 8, the response buffer and the GET and
   SET counters.

kvc_axil
   AXI4-Lite slave on ``axil_aclk`` with the configuration registers and the read multiplexer for statistics.
   It reads sketch counters through a handshake with kvc_sketch.

kvc_slice
   Pin registers, the S0 to S3 pipeline, the eight SRAM wrappers, the post-reset metadata clear and the drain
   writes.

kvc_wbuf
   The write buffer: slots, age order, the pending-key match, the S2 overlay bookkeeping, the drain order,
   credit return on ``wb_release`` and bubble requests on ``wb_urgent``.

kvc_way
   Key compares, version compare and the keep decision, hit way and way select.

Wrappers
   ``kvc_sram_256x128``, ``kvc_sram_256x32`` and ``kvc_regfile_128x64`` wrap the kit's macros,
   ``kvc_clock_gate`` wraps the ICG cell (``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test enable) and
   ``kvc_reset_pipe`` is the synchronous reset register chain. Clock gates are used on wide registers that are
   rarely loaded (write-buffer slot data, response buffer entries, promotion queue entries). The kit's SRAM
   output is unknown in a cycle without a read, so no logic uses ``rd_out`` from such a cycle. Each SRAM input
   pin needs about 50 ps of hold, so it is driven from a register or a short path.

``kvc_slice`` takes no parameter from ``kvc_top``. Sizes and encodings are constants in ``kvc_pkg``.

Hash
====

Each sketch row has a hash of its own, independent of the other rows and of the slice and set select, so
that another key meets a key's counters in all four rows only by chance (about 2^-40 for random keys). Every
row index bit is the parity of the key under its own fixed 128-bit mask (an H3 hash). The select is a rotate
and fold: ``fold10(x)`` is the XOR of the thirteen 10-bit fields ``x[10j+9:10j]`` (j = 0 to 12) of the key
zero-extended to 130 bits, and ``rotl(k, n)`` rotates the 128-bit key left by n bits.

* Bit b of sketch row r's index (r = 0 to 3, b = 0 to 9) is the parity of ``key & M[r][b]``, with the masks
  M in the table below.
* ``fold10(rotl(key, 19))`` gives the slice in bits [9:8] and the set in bits [7:0].

Seen from the key, each row gives every key bit a column of its own, a distinct nonzero 10-bit vector with at
most three bits set, and SHA-256 of a fixed text picks and orders the columns. The hash is linear, so keys a
and b share the counter of row r exactly when row r's index of ``a ^ b`` is zero. The masks meet these rules:

* The 40 row bits and the 10 select bits are linearly independent.
* Over key bits 0 to 31 the row bits have rank 32, so two keys that differ only there, as sequential IDs do,
  never share all four counters.
* Keys one or two bits apart share no row's counter, and keys three bits apart never share three rows.

.. generated by scripts/gen_hash_masks.py: begin

===  ===  ==================================
row  bit  mask
===  ===  ==================================
0    0    ``0x01086ca214060409309210d704680088``
0    1    ``0xa091842340a498041000548082301304``
0    2    ``0x0f15090e094206820021a64021900800``
0    3    ``0x58088000500108021d41010b0c84a110``
0    4    ``0x11202200e28041b908a4b82428000044``
0    5    ``0x00094a480049e0408688020082049842``
0    6    ``0x400413118f1c248c4849002212404c18``
0    7    ``0x22c2202c230100624132481150104130``
0    8    ``0x405215c4046889140410682401096607``
0    9    ``0x14e0001028203100c002014064af14ca``
1    0    ``0x249840a0401510210005410918e32228``
1    1    ``0x1141590a014840c461c0820208321916``
1    2    ``0xc90b006024044100013202d0b4808282``
1    3    ``0xa000902c862251049226b80303020070``
1    4    ``0x10040c140c088814310941642d010180``
1    5    ``0x2488085d39200a40c4082240020d7400``
1    6    ``0x884224c38080304308002c080094040a``
1    7    ``0x4960a3104384812920010880c0080894``
1    8    ``0x0220808100d32aaa003000a607107961``
1    9    ``0x0410530000292698044c541490040049``
2    0    ``0xa5752000c10001c214080012a9137140``
2    1    ``0x12004409a80115424a01220823900c91``
2    2    ``0xc0070e081201421006180a8620028822``
2    3    ``0x10021014009ae01828a4422d8d824180``
2    4    ``0x00884013213018248a04cc111c402044``
2    5    ``0x01080093484b2094018000ca405c2038``
2    6    ``0x096ab94400420021a108910102009406``
2    7    ``0x6a10282094601489a466014080840851``
2    8    ``0x30048780018c0a401042e18010681101``
2    9    ``0x8ca041c616000f2040a2002446248200``
3    0    ``0x01c232580750500009024110240a4224``
3    1    ``0xd800881060c40800cc55112081040162``
3    2    ``0x6200230484e83008a438460808080802``
3    3    ``0x0317a0214a8003421001304c01310115``
3    4    ``0x10a104a0101924412195c0c11810d2a1``
3    5    ``0x342cc8e5081e01050248888002480010``
3    6    ``0xc411028e180088802082262402431680``
3    7    ``0x82e44002e0015416880a0a00dc81180d``
3    8    ``0x08004800832005c95780300364422008``
3    9    ``0x0c0a10112105ca3c002000c40100a0c8``
===  ===  ==================================

.. generated by scripts/gen_hash_masks.py: end

A row index selects the register file by bank ``index[0]``, the word by ``index[7:1]`` and the 16-bit lane in
the 64-bit word by ``index[9:8]`` (lane 0 is bits [15:0]). Two examples:

============================================ =============================== ===== =====
key                                          row indices 0 to 3              slice set
============================================ =============================== ===== =====
0x00000000000000000000000000000001           0x100, 0x300, 0x182, 0x098      2     0x00
0x0123456789abcdef0011223344556677           0x247, 0x076, 0x2fa, 0x19b      0     0xb4
============================================ =============================== ===== =====

Index 0x247, for example, is bank 1, word 0x23, lane 2.

Slice operation
===============

The behaviour of a slice is defined on its logical state, which is the SRAM contents with every kept
write-buffer entry applied in order at the moment its SET is decided in S2. Drain timing never changes an
outcome, apart from the GET miss rule below.

SET
   A key is held in a set when one way of the set logically holds it as valid. At most one way ever does. If
   the key is held with version Vc, the SET is kept only when its version V is newer, that is when
   ``(V - Vc) mod 2^16`` lies in 1 to 0x7FFF. A distance of 0 or exactly 0x8000 is not newer. A key held
   nowhere accepts any version, which is what makes a set usable after reset, when all ways are invalid. A kept
   SET makes its way ``{valid, key, version, len, value}``, clears the other way if that way held the same key,
   and evicts whatever other key its way held.

GET
   A GET misses when, at its S0, a write-buffer entry of the slice that is not yet drained holds its key. Such
   an entry may still be undecided at S1 or S2, or kept but not yet written. Otherwise it hits exactly when the
   key is logically held, and returns that way's value, version and length.

Write buffer
   A SET takes a free slot at S0 (the top's credit guarantees one). The slot holds the request, the set and the
   flags kept, drained, clear_other, live_write and live_clear, and an age matrix orders the slots. A rejected
   SET frees its slot at the end of S2 and returns its credit. A kept SET stays until drained.

Drain
   Kept entries are written in age order, in a cycle whose SRAM edge is free: a cycle with no request at S0,
   or with a GET at S0 that matched a pending entry (that GET misses and skips its read). A SET at S0 never
   gives up its edge. The oldest kept entry is held as the drain candidate in a register loaded in the cycle
   after the entry is kept, so an entry kept in S2 of cycle c drains at the earliest at the edge that ends
   cycle c + 2. A drain writes the key, both value halves and the metadata of its way, and with
   clear_other it writes ``{valid 0}`` to the other way's metadata in the same edge. The metadata word is
   valid in bit 0, version in [16:1], length in [22:17] and zero above. The credit returns in the cycle after
   the drain edge, and the slot is freed then.

Bubble requests
   The slice asks the top for empty S0 slots on ``wb_urgent`` once the drain candidate has met two busy SRAM
   edges in a row. It then pulses ``wb_urgent`` once per cycle while the kept, undrained entries (counting one
   being kept in the same cycle) outnumber the bubbles in flight, which are those due at S0 in a later cycle.
   A bubble reaches S0 exactly three cycles after ``wb_urgent`` is high at the slice pin (top return register,
   no load into the hash stage, empty S0 register). The top answers a pulse from any slice with one bubble for
   all four. Waiting for the second busy edge lets the free edges of light traffic drain entries without
   costing a bubble.

Hazards
=======

Version compare and the S2 overlay
   A SET must be compared with the youngest kept version of its key, and a SET that clears the other way must
   see which key that way holds now, not what the SRAM held at S1. So S2 works on a view of the set: the SRAM
   words read at S1, overlaid with every older kept entry of the set. Only the youngest entry per way counts.
   To avoid a priority search we keep at most one live entry per set and way. When an entry is kept, each
   older entry of the same set loses live_write if it writes the way that the new entry writes or clears, and
   loses live_clear if it clears that way. The view of way w is then the live writer of w if there is one,
   invalid if a live entry clears w, and the SRAM word otherwise. "Older" is the set of slots occupied when the
   request was at S0, less the slots freed since, because a freed slot can be taken by a younger request. The
   key compare of each entry is carried from the S0 match.

Drain forwarding
   An entry drained at the SRAM edge just after a request's read is not in the SRAM word that request saw. It
   stays in the overlay for exactly one more cycle with the drained flag, so the S2 compare never misses it. It
   is no longer seen by the S0 match.

Eviction by a kept SET
   A key counts as evicted as soon as a kept SET replaces its way, drained or not. A GET that did not match at
   S0 hits way w only when the overlay has no writer and no clear for w and the SRAM word is valid with an equal
   key. A GET therefore never returns a key that a decided SET has replaced.

Sketch bypass
   A counted request (op bit 1 low) reads one word per row in its bank, increments its lane with saturation at
   0xFFFF and writes the whole word back two cycles after the read. The register file returns the old word when
   a read meets a write at the same edge, so a request one or two cycles behind on the same bank and word takes
   the newer word by bypass. The estimate is the minimum over the four rows after the increment.

Aging sweep and AXI4-Lite reads
   A sweep, started as given in the Interface Specification (section Where requests meet), halves all
   counters of the eight banks, one word per bank operation, each bank on its own. A sweep step takes a bank's read
   port in a cycle in which no request reads that bank, and it is a read-modify-write through the same bypass as an
   increment, so no increment is lost. Its write-back can never meet a request's write-back, because no request
   read that bank in the same cycle. An AXI4-Lite counter read takes a free read cycle in the same way. A hot key
   can keep four banks busy in every cycle, so a bank operation that has waited 16 cycles asks the top for one
   bubble, which frees all banks for one cycle. The cost is at most one request slot in 16 cycles while an
   operation waits.

Post-reset clears
   After core reset each slice writes ``{valid 0}`` into both metadata SRAMs for all 256 sets (256 cycles) and
   then returns all its credits on ``wb_release`` (3, 3 and 2 at a depth of 8). The sketch writes zero into all
   words of the register files (128 cycles). The top starts with no write-buffer credits, and ``req_ready``
   stays low until all slices have returned their credits and the sketch clear is done. Key and value SRAMs are
   not cleared, since an invalid way is never read for data.

Promotion timing and the recently-reported table
   The estimate is ready early but the slice's hit bit arrives only in cycle 8, so the key and estimate are
   delayed to cycle 8. A counted GET that missed is reported when its estimate is at least
   ``PROMOTE_THRESHOLD`` (0 turns reports off) and its key is not in the recently-reported table. A report
   goes into the promotion queue and its key into the table (eight entries, the oldest replaced). When the
   queue is full the report is dropped and counted, and the key is not entered, so a later miss retries. The
   table is cleared at the start of each sweep and by core reset. A decision on the threshold crossing alone
   would lose a key whose crossing came from a SET, a hit or a dropped report.

Flow control and credits
========================

``req_ready`` is a register. It is low in core reset and until the post-reset clears are done, and when the
skid buffer may not take another request. The skid buffer has two entries because the registered ready can
only fall one cycle after the stall is seen. A request leaves the skid buffer for the hash stage only under
the conditions given for kvc_req_in, and a bubble is inserted when any slice's ``wb_urgent`` is seen in the
return register or the sketch asks for one.

Write-buffer credits
   A credit is taken when a SET moves from the skid buffer into the hash stage, and it comes back when
   ``wb_release`` reaches the top's return register. For a SET accepted in cycle 0 that waits for its drain
   as long as the bubble rule allows, the loop runs as follows.

   ===== ==========================================================================
   cycle event
   ===== ==========================================================================
   1     SET moves into the hash stage at the end of the cycle, credit taken
   5     SET kept at S2
   7     drain candidate valid, SRAM edge busy
   8     second busy edge
   9     ``wb_urgent`` high at the slice pin
   12    bubble at S0, drain edge at the end of the cycle
   13    ``wb_release`` at the slice pin
   14    top return register, credit counter updated at the end of the cycle
   15    credit used by the move decision of the next SET
   ===== ==========================================================================

   The credit is away for 14 cycles. Only back-to-back SETs to one slice may stall, so a SET every second
   request to one slice must not stall, and that needs ceil(14 / 2) = 7 entries. The depth is 8, the largest
   allowed, and of the two it brings the slice nearer its cell target (see Write-buffer depth and cell
   counts).

   A slice returns up to two credits in a cycle, one drained and one rejected, so ``wb_release`` is a 2-bit
   count.

Response credits
   A response credit is taken when a request moves into the hash stage in cycle 1 and returned in the cycle
   after its response leaves the port, which is cycle 11 at the earliest. The counter is updated at the end of
   that cycle, so the credit is used again by the move decision of cycle 12. There are 12 credits, one per
   response-buffer entry. Eleven of them carry one request per cycle while ``rsp_ready`` stays high, and the
   twelfth leaves room for one transport stage.

Promotion queue
   The queue holds eight reports. It never stalls requests and drops a report when it is full.

Clocks and modes
================

========== ========== ========= ==========================================================
clock      port       period    domain
========== ========== ========= ==========================================================
core_clk   core_clk   1.111 ns  everything except the AXI4-Lite slave
axil_aclk  axil_aclk  2.222 ns  AXI4-Lite slave and its registers
========== ========== ========= ==========================================================

``axil_aclk`` is divided by two from the core clock outside the block, with rising edges aligned. The two are
timed as one synchronous system, so a path between the domains is an ordinary path of one core period and
no synchronizer is used. Configuration registers are read directly by core logic, and statistics are read
directly by the AXI4-Lite read multiplexer. The AXI4-Lite ports are timed against ``axil_aclk``.

The clock ports may differ by at most 20 ps of skew at the block boundary. The constraints add this to the
setup and hold uncertainty of the paths between the two clocks, in both modes, which gives 50 ps for setup
and 25 ps for hold in revision A (30 ps in revision B). The Integration Notes state the same limit for the
clock generator.

Inside the block, each tree must meet the skew budgets below at both the slow and the fast corner. Skew is the
latest minus the earliest rising-edge arrival over the pins named, with the extracted parasitics of the routed
layout. At the top, a slice's flip-flops are counted at the top's arrival at the slice's clock pin plus their
own insertion inside the slice, which is measured on the slice's routed layout from an ideal edge at its clock
port. The slices and the band's registers are thus judged on one scale, as the paths between them see the clock.

=========================== ================================================== ==================================
tree                        pins                                               skew
=========================== ================================================== ==================================
slice, ``core_clk``         flip-flops and SRAM clock pins                     at most 40 ps
top, each clock             the top's flip-flops, and on ``core_clk`` every    at most 50 ps
                            slice's flip-flops at their own insertion
port registers, each level  registers at the ports, from the mean arrival at   within 5% of the period (55.6 ps on
                            the level's registers                              ``core_clk``), judged by sign-off
=========================== ================================================== ==================================

There are two modes. In ``func`` the clocks run at the periods above with ``scan_en`` low. In ``shift`` both
clock ports run at 10 ns with ``scan_en`` high. No flip-flop has an asynchronous reset, so every flip-flop is a
scan flip-flop, and a lock-up latch is placed where a chain passes from one clock to the other.

Resets
======

``core_rst_n`` and ``axil_aresetn`` are active low and synchronous to their own clocks, and both assertion and
release are sampled at rising edges. At the top each passes a two-stage reset pipe, the port register and one
more stage, to its loads. Each slice takes the top's registered core reset and registers it again in its own
two-stage pipe. Only control state is reset (valid bits, pointers, counters, state machines, configuration),
not data registers.

``core_rst_n`` alone
   The whole core domain, the slices included, returns to reset. Requests in flight are dropped without a response.
   The port outputs fall as given in the Interface Specification and stay low. After release the slices and the
   sketch run their clears and ``req_ready`` rises when both are done. Statistics are zeroed. The AXI4-Lite slave
   keeps running, and a sketch counter read in progress ends as given in the Interface Specification (section
   Where requests meet).

``axil_aresetn`` alone
   The AXI4-Lite slave and its registers return to their reset values, an outstanding transfer is abandoned
   and all AXI4-Lite outputs are low, ready outputs included. The core keeps serving requests and uses the
   reset configuration from then on.

Sketch handshake
   The sketch counter read crosses between the domains by a level handshake. The AXI side raises ``sk_req`` with
   the index only while ``sk_ack`` is low. The core side answers with ``sk_ack`` and the value, and raises
   ``sk_ack`` only while ``sk_req`` is high. The AXI side takes the value and drops ``sk_req``, and the core
   side then drops ``sk_ack``. If ``sk_req`` falls before the core side has answered, the core side drops the
   read. Each reset returns only its own half to idle, and neither half waits on the other's reset, so a reset
   of one domain in any cycle of the handshake cannot hang the other.

Minimum lengths
   A reset pulse arrives at each load with its length unchanged, delayed by the depth of the load's reset
   pipe. We require the pulse at the port to last until the farthest load has entered reset, so that all
   registers of the domain are in reset when the port is released.

   * ``core_rst_n``: counting the first edge that samples the port low as edge 1, the top's loads are reset from
     edge 3 on and the slices' loads, two pipe stages further, from edge 5 on. For the slices to be in reset by the
     edge that first samples the port high, the port must be low for four cycles. The last result, credit or bubble
     request that a slice sends before its reset reaches the top's return register at edge 5, which the top's reset
     covers when the port is low for at least three cycles. The core half of the sketch handshake is idle after one
     cycle of reset and keeps ``sk_ack`` low through the clear. The minimum is therefore four core cycles.
   * ``axil_aresetn``: counted the same way, the slave's loads are reset from ``axil_aclk`` edge 3 on, which
     two cycles of reset at the port cover. ``sk_req`` is then low for at least two core edges, so the core
     half sees the request withdrawn and drops ``sk_ack``. The minimum is two ``axil_aclk`` cycles (four core
     cycles).

No port accepts a transfer while the logic behind it is in reset: ``req_ready`` and the AXI4-Lite ready outputs
are low, and ``rsp_valid``, ``prm_valid``, ``axil_bvalid`` and ``axil_rvalid`` are low.

Budgets
=======

Timing and cells
----------------

============================================ ==================================================
item                                         figure
============================================ ==================================================
input delay, ``req_*`` and ``core_rst_n``    450 ps
input delay, ``rsp_ready``, ``prm_ready``    400 ps
output delay, ``rsp_*``, ``prm_*``           400 ps
output delay, ``req_ready``                  450 ps
input and output delay, AXI4-Lite            1.1 ns against ``axil_aclk``
scan ports                                   40% of the clock period each way
setup uncertainty                            30 ps
hold uncertainty                             5 ps (revision A), 10 ps (revision B)
maximum transition                           150 ps (revision A), 120 ps (revision B)
SRAM timing derate                           10% (typical-only macro views)
hold buffers                                 at most 10% of cell area
SLVT cells                                   at most 35% of cells
============================================ ==================================================

Slice ports
-----------

Each slice input is registered at the pin and each output comes straight from a register, so the path inside
the slice at a port is one buffer and a flip-flop. The slice takes 40% of the core period at each port and the
top's transport gets 60% (667 ps), which must carry a request from the hash stage at the west end of the band
to the pins of the east slices. The slice is constrained with input and output delays of 60% of the period.

Sizes and margins
=================

The read-hit latency is derived under Pipeline and the buffer depths under Flow control and credits.

Slice outline
   Utilization is the standard-cell area over the core area not covered by macros, and it is set at 56% because
   the NIC die is cost-bound. The macro area of a slice is A_macro = 6 x 16.72 x 84.0 + 2 x 8.36 x 42.0 =
   9,129.12 um2. With the cell area A_cell of the synthesized netlist with scan flip-flops, the core area is
   A_macro + A_cell / 0.56. The width follows from the macro row (117.04 um of macros plus the four pin
   channels), and the height is the core area over that width. A_cell and the resulting outline are set from
   the first synthesis.

Band height
   The middle of the band carries all nets that cross from west to east: one copy of the request bus to the
   east slices (417 bits and two valid bits), the results and credit signals of the two west slices (2 x 283)
   and the key and estimate to kvc_promote (144), about 1,130 nets, plus the statistics read path to kvc_axil.
   The horizontal layers M4 and M6 give 20.8 + 15.6 = 36.5 tracks per um of band height. A 55 um band offers
   about 2,000 tracks, so the through nets use about 60% of them. We start at 55 um and set the height from the
   top's global-route congestion map. The register files stand at the west end, where they block M1 to M4 for
   their 33.6 um, and not in the middle, where those tracks are needed.

IR drop
   The static drop is limited to 3% of 0.63 V per rail. It is split into 1% inside a slice, from the
   slice's M6 pins to its cells, and 2% at the top, from the M7 feed points to the slice pins and the top's
   cells. The top takes the larger share because it carries the current of all four slices over the longest
   path.

Scan chains
   Chains are at most 400 flip-flops long and within 10% of one another at the top's ports. A slice has its own
   chains, all of one length, and the top connects them to its ports for each of the four copies. The top's own
   chains are balanced to the same length. With F_slice and F_top flip-flops, a slice needs
   ceil(F_slice / 400) chains of length L = ceil(F_slice / chains), and the top about F_top / L chains of its
   own. A generic Yosys synthesis of the slice gives 5,875 flip-flops, which we split into 16 chains of about
   367. The top's own flip-flops get 32 chains, and the port numbering is in the Interface Specification.
   Chains are stitched by location after detailed placement: the slice's 5,876 scan flip-flops are split
   into 16 vertical bands of equal count, and each band is threaded row by row in a snake, which gives
   chains of 367 and 368 (run 5). All slice flip-flops are on core_clk, so a slice chain needs no lock-up
   latch. The top's own chains are not stitched yet.

Memories
========

The block uses 40 macros from the ASAP7 platform of the flow. Each macro has all signal pins on its left edge
on M4, so it is placed R0 or MY with the pin edge toward the logic that uses it. Rotation is not used. The
register file has no usable simulation model in the kit, so the project provides one.

=================== ============ =========================================== ============== ======== ===============================================
macro               instances    use                                         size (um)      IR power placement
=================== ============ =========================================== ============== ======== ===============================================
fakeram7_256x32     2 per slice  metadata of way 0 and way 1                 8.36 x 42.0    1.5 mW   west pair of the slice's macro row
fakeram_256x128     2 per slice  key of way 0 and way 1                      16.72 x 84.0   3 mW     second pair from the west
fakeram_256x128     2 per slice  value bits [127:0] of way 0 and way 1       16.72 x 84.0   3 mW     third pair from the west
fakeram_256x128     2 per slice  value bits [255:128] of way 0 and way 1     16.72 x 84.0   3 mW     east pair of the slice's macro row
fakeregfile_128x64  8 in the top sketch row r bank b, four counters a word   8.36 x 33.6    2 mW     west end of the band, four facing pairs
=================== ============ =========================================== ============== ======== ===============================================

All slice SRAMs share the set as address. Both clock pins of a register file are on ``core_clk``.

Floorplan
=========

Slice
-----

The eight macros stand in one row along the far edge of the slice, in four facing pairs with a pin channel
between the two macros of each pair. The way 0 macro is placed MY on the west side of the pair and the way 1
macro R0 on the east side. From west to east the pairs are metadata, keys, value low halves and value high
halves. The key compare sits in the key channel and the two halves of the way select in the value channels,
right at the SRAM outputs. Between the macro row and the band-facing edge is the logic strip with the pin
registers, the write buffer and the result registers. The pins are on the band-facing edge, inputs in its west
half and outputs in its east half.

Top
---

The top is a rectangle. The north slices (NW, NE) are placed R0 along the north edge and the south slices (SW,
SE) MX along the south edge, so each slice has its pins toward the band with inputs west and outputs east in
all four copies. The plain channel between the two slices of a row is at most 10 um. The band between the rows
holds the top logic. Data flows west to east: the hash unit, the AXI4-Lite slave, the sketch and its register
files (in facing pairs) are at the west end, and the merge and the promotion queue at the east end. Requests
and AXI4-Lite enter on the west edge of the band, and responses and promotion reports leave on its east edge.
The top's width is twice the slice width plus the channel, and its height is twice the slice height plus the
band.

Power grid
==========

A slice uses metal up to M6 and the top up to M7, supplies included, because M8 and above belong to the NIC
die. The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins are its M6 straps. The top
runs M5 and M6 straps in the band and M7 straps across the whole die, which join the slices' M6 pins and are
the top's own supply pins. The die's upper grid is modelled with ``power.sources`` at the points where its M8
straps would land on our M7 straps, at the pitch stated in the Integration Notes.

Model check
===========

The write-buffer ordering rules are checked with two Murphi models, run by ``make model``. The first covers the
write-buffer messages between the top and a slice (SETs, GETs, credits, drains and bubble requests) at the
smallest size at which two SETs and a GET meet on one set and way, with any unexpected message treated as an
error. The second follows the slice pipeline cycle by cycle, S0 to S3 with the write buffer, its overlay and
drain and the bubble delay, at one set of two ways. Both check ownership, data, order and deadlock.

``make model`` compiles each model with rumur and gcc (``-O2 -mcx16``) and runs it on four threads with a limit
of five minutes.

======================== ============= ============ ========= ==========
model                    buffer slots  states       result    run time
======================== ============= ============ ========= ==========
write-buffer messages    2             10,224,402   no error  about 103 s
slice pipeline           2             1,015,717    no error  18 s
slice pipeline, one-off  3             13,129,237   no error  409 s
======================== ============= ============ ========= ==========

The run at three slots was made once, before the bubble rule changed to wait for two busy edges. It is past
the limit, so the regular run keeps two slots.

Both models reduce the slice to one set of two ways, two keys, a 1-bit value and 2-bit versions, with the
serial compare scaled so that a distance of 1 is newer and 2 and 3 are not. The length moves with the version
and is left out. The message model has two response credits and four requests from reset, and its stages are
steps, not cycles, with each drain one atomic step at a free SRAM edge. The pipeline model cuts the top down to
what S0 sees (a request, an idle cycle or a bubble) and lets a returned credit be used at S0 in the next cycle,
far earlier than the real top. It does not model response credits, statistics, promotion or the sketch, and
checks responses at the end of S2, because S3 holds no state that the write buffer can disturb. With two slots
it leaves out a chain of three kept entries on one way.

Where the specification left the order within a cycle open, we had to choose in the models:

* An entry kept in cycle c can drain at the earliest at the edge that ends cycle c + 1. The RTL is one cycle
  later, because its drain candidate is a register.
* The S0 match sees undecided entries and an entry draining at the same edge, but not entries already drained.
* The S0 snapshot of older entries leaves out slots freed at the end of the same cycle.
* The bubbles in flight are those due at S0 in a later cycle.
* A SET may take any free slot, so every allocation order is covered.

Seven deliberately broken copies of the design were each caught by the models. The counterexample found for
the copy without drain forwarding is also a directed case for the testbench: from reset, SET K version 0 way 0
is accepted in cycle 0 and SET K version 0 way 0 again in cycle 2, and the second SET must be rejected
(``rsp_hit`` 0, ``rsp_version`` 0).

Write-buffer depth and cell counts
==================================

The cell and flip-flop counts set the slice outline and the scan chain counts. The plan column holds the
planned figures, which are not results. The synthesized figures come from run 2 (``runs/run2-placement.rst``),
the flow's Yosys synthesis with the kit's cells at the slow corner followed by our scan flip-flop swap, and
count every standard cell of the netlist (taps and fill excluded).

=================================== ============= ============= ========================
item                                first plan    corrected     set or synthesized
=================================== ============= ============= ========================
write-buffer depth                  4             8             8
cells per slice                     24,000        15,000        15,190 (17,373 placed)
flip-flops per slice                                            5,876
cells of the top's own logic        16,000        41,000        40,962
flip-flops of the top                                           11,473
cells in all                        112,000       101,000       101,722 (four slices and the top, at synthesis)
slice cell area                     3,100 um2                   3,115 um2 with scan flip-flops
slice outline (core)                145 x 101 um                147.0 x 100.2 um
scan chains per slice               12                          16
top's own scan chains               16                          32
scan chains at the top's ports      64                          96
=================================== ============= ============= ========================

The write-buffer depth has a floor of 7 from the credit loop (Flow control and credits) and an upper bound
of 8. At 8 the slice has 15,190 cells, the nearest the depth can bring it to the planned 24,000, so the depth
is 8. An entry costs about 420 flip-flops and 700 cells, so no allowed depth reaches 24,000.

The top's own logic is more than twice the first plan. Most of it is storage that the widths fix: the
response buffer (12 entries of 295 bits), the promotion queue and the recently-reported table (8 entries of
144 and 128 bits), the return registers of the four slices (4 x 280 bits), the skid buffer and the key carried
to the promotion decision. The plan was corrected from the first synthesis to about 15,000 cells a slice with
the write buffer at 8 and about 41,000 in the top's own logic, and the locked limits state the corrected size.
Nothing was padded or cut to reach either figure. Sign-off's size check passes with 38,816 cells in the
top's final netlist (run 11) against its bar of 48,000.

The slice outline is sized so that the synthesized netlist with scan flip-flops fills 56% of the core area
free of macros: 3,115 um2 over 5,600 um2 is 55.6%. Placement repair adds about 2,200 buffers, which take
the placed figure to 59.4%.

RTL freeze
==========

RTL freeze is declared at commit 5fb3a94. That change guards the merge's
return-order assertions with a reset-seen flag, so that a simulation started with every flip-flop at one
judges nothing before reset; gate simulation at the slice level had failed on it (run 9), and passes since
(run 10). The flag feeds the assertions alone, so the netlist is unchanged by it. The bench reaches 100% of
the RTL's lines and branches at both levels on that commit, and the mutants check catches 28 of 30 at the top,
above its limit. Survivors 23 (the sketch's counter-bank idle test held true) and 25 (bit 6 of the write
buffer's ``~slot_way`` held at 0 in the way-1 clear mask of ``u_slice_ne``) are equivalent mutants under the
clock relation and reset lengths of this specification: unbounded proofs on the unchanged RTL show that 23
never changes the sketch's state and that 25 never changes the way decision (``make formal-mutants``, whose notes give the
model and its assumptions). With ``core_clk`` stopped while ``axil_aclk`` runs, 23 does
change the state, so the clock relation is part of the proof.

Run 6 had proposed one more change, a copy of the write buffer's drain select for each SRAM group, since the
select's fan-out to the value SRAMs' write data missed setup by 385 ps at global route. Run 10 does not call
for it: with a 30 ps setup margin in the tree stage's repair, the slice met setup at global route (+0.014 ns),
and its routed setup miss (-0.016 ns on two endpoints) is on the S0 key to the value SRAM address, not on the
drain path. So the drain select stays as it is.

A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and the runs that
check it. Two such changes have been made since, and the last change to ``rtl/`` is commit a2ddc07. In
run 11 the top's gate simulation, which models the slices by their RTL, failed every test at time 0 on the
write buffer's ``a_one_effect_way0``, because the slice's
checks were live before any reset. With a reset-seen flag like the merge's, the final netlist passed and the
synthesized one failed for one start pattern (seed 2) three cycles in, on ``a_idle_while_clearing``, while
the slice's internal reset still held what the top's two reset stages and its own had started with. The
slice's checks now start at the first reset seen after four cycles (``checks_on`` in ``kvc_slice``, passed
to the write buffer), and the top's gate simulation passes 24 of 24. The netlist is unchanged by it, since
the count and the flag feed only the checks.

The second change gives each sketch row a hash of its own (Hash). The rows had been rotations of one fold,
so for most key bits they were the same ten index bits in another order, and over key bits 0 to 31 the 40
row bits had rank 15. Keys two bits apart then shared all four counters, as this testbench case shows. After
reset and the clears, with ``rsp_ready`` and ``prm_ready`` high, PROMOTE_THRESHOLD is written to 50, a key H
is read by 60 GETs (op 0), one per cycle, and after the last response one GET reads C = H xor (1 << 10) xor
(1 << 20), a key never requested before. With the rotated rows C was reported with estimate 61. No report
of C is expected, and none is made now, for H = 0, 1, 0x0123456789abcdef0011223344556677 and a random key,
nor for bits p and p + 10 of random keys with p = 25, 50 and 90. A proof on ``kvc_hash`` (``make
formal-hash``) shows that no two keys that differ only in bits 0 to 31 share all four row indices. The port
now hashes only the slice and set, and the row indices are hashed from the skid buffer's head key in cycle 1.
With this change the bench reaches 100% of the RTL's lines and branches at both levels, and the mutants
check catches 28 of 30 at the top and 20 of 20 in control logic. The survivors are 23 and 25 as above, the
same mutants under the same numbers, which ``make formal-mutants`` proves equivalent.

Revision B
==========

Revision B applies the next stepping's hold and transition figures given under Budgets. It is an ECO on the
routed databases of revision A. RTL, SRAM placement, pins and the clock tree are frozen, the ECO may add at
most 4% cell area and move at most 5% of cells, and setup keeps zero WNS in every mode.
