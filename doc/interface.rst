=====================================
pineapple-kvc Interface Specification
=====================================

``kvc_top`` takes GET and SET requests on its west edge, one per cycle, and returns one response per request,
in order, on its east edge, together with promotion reports for hot keys that missed. An AXI4-Lite slave on the
west edge holds the configuration and the statistics. The four hardened ``kvc_slice`` instances are reached
only through ``kvc_top``, and their ports are given here for the slice's own sign-off. Clock periods, the
pipeline and the budgets are in the pineapple-kvc Specification, and sections cited below are in that
document.

Ports of kvc_top
================

Clocks, resets and scan
-----------------------

============== ===== ===================== ========= ===========================================================
name           dir   width                 clock     meaning
============== ===== ===================== ========= ===========================================================
core_clk       in    1                               core clock
core_rst_n     in    1                     core_clk  core reset, active low, synchronous
axil_aclk      in    1                               AXI4-Lite clock, core clock divided by two, edges aligned
axil_aresetn   in    1                     axil_aclk AXI4-Lite reset, active low, synchronous
scan_en        in    1                               scan enable, low in mode func, high in mode shift
scan_in        in    TOP_SCAN_CHAINS       shift     one input per chain
scan_out       out   TOP_SCAN_CHAINS       shift     one output per chain, driven low by the RTL until the
                                                     chains are stitched after placement
============== ===== ===================== ========= ===========================================================

The scan ports are timed against core_clk in both modes, at 40% of its period (10 ns in mode shift). ``TOP_SCAN_CHAINS`` is 96. Chains 0
to 63 are the slices' chains, 16 for each slice in the order NW, NE, SW, SE, and chains 64 to 95 are the top's
own.

Request stream, west
--------------------

============== ===== ===== ========= ==========================================================================
name           dir   width clock     meaning
============== ===== ===== ========= ==========================================================================
req_valid      in    1     core_clk  a request is present
req_ready      out   1     core_clk  the block takes a request in this cycle, driven from a register
req_op         in    2     core_clk  operation, see Op encoding
req_key        in    128   core_clk  key
req_version    in    16    core_clk  version of a SET
req_way        in    1     core_clk  way a SET writes
req_len        in    6     core_clk  length field stored with a SET
req_tag        in    16    core_clk  returned unchanged on the response
req_wdata      in    256   core_clk  value of a SET
============== ===== ===== ========= ==========================================================================

Response and promotion-report streams, east
-------------------------------------------

============== ===== ===== ========= ==========================================================================
name           dir   width clock     meaning
============== ===== ===== ========= ==========================================================================
rsp_valid      out   1     core_clk  a response is present
rsp_ready      in    1     core_clk  the consumer takes the response in this cycle
rsp_tag        out   16    core_clk  tag of the request
rsp_hit        out   1     core_clk  GET hit, or SET kept
rsp_value      out   256   core_clk  value of a GET hit, else zero
rsp_version    out   16    core_clk  see Response fields
rsp_len        out   6     core_clk  see Response fields
prm_valid      out   1     core_clk  a promotion report is present
prm_ready      in    1     core_clk  the host takes the report in this cycle
prm_key        out   128   core_clk  key that missed
prm_estimate   out   16    core_clk  sketch estimate of the key after the missed GET was counted
============== ===== ===== ========= ==========================================================================

AXI4-Lite, west
---------------

============== ===== ===== ========= ==========================================================================
name           dir   width clock     meaning
============== ===== ===== ========= ==========================================================================
axil_awvalid   in    1     axil_aclk write address valid
axil_awready   out   1     axil_aclk write address ready
axil_awaddr    in    12    axil_aclk write byte address, bits [1:0] ignored
axil_wvalid    in    1     axil_aclk write data valid
axil_wready    out   1     axil_aclk write data ready
axil_wdata     in    32    axil_aclk write data
axil_wstrb     in    4     axil_aclk byte enables
axil_bvalid    out   1     axil_aclk write response valid
axil_bready    in    1     axil_aclk write response ready
axil_bresp     out   2     axil_aclk OKAY (2'b00) or SLVERR (2'b10)
axil_arvalid   in    1     axil_aclk read address valid
axil_arready   out   1     axil_aclk read address ready
axil_araddr    in    12    axil_aclk read byte address, bits [1:0] ignored
axil_rvalid    out   1     axil_aclk read data valid
axil_rready    in    1     axil_aclk read data ready
axil_rdata     out   32    axil_aclk read data
axil_rresp     out   2     axil_aclk OKAY (2'b00) or SLVERR (2'b10)
============== ===== ===== ========= ==========================================================================

There are no AWPROT and ARPROT inputs, and a master may leave its protection outputs unconnected.

Ports of kvc_slice
==================

Every input is registered at the pin and every output comes straight from a register. ``SLICE_SCAN_CHAINS``
is 16.

============== ===== ===================== ========= ==========================================================
name           dir   width                 clock     meaning
============== ===== ===================== ========= ==========================================================
core_clk       in    1                               core clock
core_rst_n     in    1                     core_clk  the top's registered core reset, registered again in the
                                                     slice's own two-stage reset pipe
scan_en        in    1                               scan enable
scan_in        in    SLICE_SCAN_CHAINS     shift     one input per chain
scan_out       out   SLICE_SCAN_CHAINS     shift     one output per chain, driven low by the RTL until stitching
sreq_valid     in    1                     core_clk  a request for this slice
sreq_op        in    2                     core_clk  operation, bit 1 not used by the slice  
sreq_key       in    128                   core_clk  key
sreq_version   in    16                    core_clk  version of a SET
sreq_way       in    1                     core_clk  way a SET writes
sreq_len       in    6                     core_clk  length of a SET
sreq_set       in    8                     core_clk  set index from the hash
sreq_wdata     in    256                   core_clk  value of a SET
sres_valid     out   1                     core_clk  a result
sres_hit       out   1                     core_clk  GET hit, or SET kept
sres_value     out   256                   core_clk  value of a GET hit, else zero
sres_version   out   16                    core_clk  as ``rsp_version``
sres_len       out   6                     core_clk  as ``rsp_len``
wb_release     out   2                     core_clk  write-buffer credits returned in this cycle, 0 to 3
wb_urgent      out   1                     core_clk  one-cycle request for an empty request slot
============== ===== ===================== ========= ==========================================================

The request tag stays in the top.

Request, response and report protocols
======================================

Requests
--------

A request is taken in each cycle in which ``req_valid`` and ``req_ready`` are both high, and its fields are
sampled in that cycle only. ``req_ready`` does not depend on ``req_valid`` in the same cycle. A GET ignores
``req_version``, ``req_way``, ``req_len`` and ``req_wdata``.

The block takes one request per cycle (900 M requests per second) while ``rsp_ready`` stays high. A bubble costs
one request slot when a slice's oldest kept SET has found no free SRAM cycle twice in a row (at most one bubble per
kept SET) and when a sketch bank operation has waited 16 cycles. A SET waits only when its slice has no
write-buffer credit, which never happens to SETs to one slice at a spacing of two requests or more. A request
also waits while no response credit is free, and ``req_ready`` falls once the skid buffer is full. With
``rsp_ready`` held low from an empty pipeline the block takes 14 requests: 12 response credits, one per
response-buffer entry, and the two skid-buffer entries.

Op encoding
-----------

=== =============================================================================
op  meaning
=== =============================================================================
0   GET, counted in the sketch, may be reported for promotion
1   SET, counted in the sketch
2   GET, not counted and never reported (a probe)
3   SET, not counted
=== =============================================================================

Bit 0 selects SET and bit 1 turns counting off. Every request with bit 1 clear is counted in the sketch,
whether it is a GET or a SET and whether it hits, misses, is kept or is rejected.

Responses
---------

Every request gets exactly one response, in request order, with ``rsp_tag`` equal to its ``req_tag``. Once
``rsp_valid`` is high it stays high with stable fields until the cycle in which ``rsp_ready`` is high. A request
that does not wait in the skid buffer has its response at the port 10 cycles after acceptance when the
response buffer is empty, whether it hits or not.

Response fields
---------------

================== ========= ======================== =========================== ===========================
case               rsp_hit   rsp_value                rsp_version                 rsp_len
================== ========= ======================== =========================== ===========================
SET kept           1         0                        version of the SET          length of the SET
SET rejected       0         0                        version held for the key    length held for the key
GET hit            1         value held               version held                length held
GET miss           0         0                        0                           0
================== ========= ======================== =========================== ===========================

A SET is rejected only when the key is held with a version that the SET's version is not newer than. The keep
rule is given in the Specification, section Slice operation.

Promotion reports
-----------------

A report is sent for a counted GET (op 0) that misses, when its estimate is at least ``PROMOTE_THRESHOLD`` and
its key is not among the last eight keys reported since core reset or the start of the last aging sweep. A
GET misses here when its ``rsp_hit`` is 0 at the port, a miss on a pending write-buffer entry included. The
estimate is the minimum of the key's four sketch counters (rows and indices as in the Specification, section
Hash) after this GET's own increment, and the report carries it. Reports leave in the order of their GETs,
and ``prm_valid`` stays high with stable fields until ``prm_ready`` is high. The queue holds eight reports.
It counts as full on the reports it holds at the start of the cycle, so a report is dropped even when the head
leaves in the same cycle. A dropped report is counted in ``REPORT_DROPS`` and its key is not recorded, so a
later miss of the key is reported. When a sweep starts in the cycle in which a key is recorded, the table
keeps that key. The order between a report and the response to its GET is free.

Slice protocol
--------------

The top presents a request with ``sreq_valid`` high for one cycle. The slice's result is at its pins with
``sres_valid`` high exactly five cycles later, for every request, in request order. The slice has no
backpressure. The top must keep three rules:

* It sends a SET only while it holds a credit for the slice. Credits start at zero after reset, and the slice
  returns all of them (the write-buffer depth) on ``wb_release`` when its clear is done. The top sends nothing
  to the slice before that.
* For each cycle in which ``wb_urgent`` is high at the slice pins, ``sreq_valid`` is low two cycles later, so
  that the slice's S0 is empty three cycles after the pulse.
* It adds the ``wb_release`` count to its credit counter in every cycle. The count covers rejected SETs, freed
  at S2, and drained entries, one cycle after their drain.

The slice's reset follows the top's by two cycles. A result, a ``wb_release`` count or a ``wb_urgent`` pulse
sent in those cycles is ignored by the top, whose return register is then in reset.

AXI4-Lite registers
===================

The slave handles one write and one read at a time. AW and W may come in either order, and B follows both.
Read data is valid two ``axil_aclk`` cycles after the read address is accepted, except for SKETCH_VALUE. A read
of an unmapped address returns SLVERR and zero. A write to a read-only or unmapped address returns SLVERR and
has no effect, whatever its strobes. ``axil_wstrb`` applies per byte, and a write with ``axil_wstrb`` = 0 to a
writable register returns OKAY and changes nothing. Reserved bits read as zero and ignore writes.

====== ================== ======== ============ =========================================================
addr   name               access   reset        meaning
====== ================== ======== ============ =========================================================
0x000  ID                 RO       0x4B564331   block identifier
0x004  STATUS             RO       0            bit 0 init_done (post-reset clears done), bit 1
                                                sweep_active
0x008  PROMOTE_THRESHOLD  RW 16    0x0040       minimum estimate for a report, 0 turns reports off
0x00C  AGING_INTERVAL     RW 24    0            core cycles between sweeps, 0 turns aging off
0x020  REQUESTS           RO       0            requests accepted
0x024  GETS               RO       0            responses to ops 0 and 2
0x028  GET_HITS           RO       0            of those, responses with ``rsp_hit`` 1
0x02C  SETS               RO       0            responses to ops 1 and 3
0x030  SETS_KEPT          RO       0            of those, responses with ``rsp_hit`` 1
0x034  REPORTS            RO       0            reports queued
0x038  REPORT_DROPS       RO       0            reports dropped on a full queue
0x03C  STALL_CYCLES       RO       0            cycles with ``req_valid`` high and ``req_ready`` low
0x040  SKETCH_INDEX       RW 12    0            [9:0] counter index, [11:10] row
0x044  SKETCH_VALUE       RO       0            [15:0] counter named by SKETCH_INDEX
====== ================== ======== ============ =========================================================

The statistics registers (0x020 to 0x03C) are 32-bit counters that wrap, count on ``core_clk`` and are cleared
by core reset only. A statistics read returns the counter as it stood at one cycle within the read. Once the
last response has left the port, every counter includes every event of every request.

A read of SKETCH_VALUE fetches the counter from the sketch. It waits for a free cycle of the counter's bank (at
most 16 core cycles and one bubble) and for the handshake between the clocks, and returns the counter in bits
[15:0].

Where requests meet
===================

Same key, SET then GET
   A GET sees every SET of its key that was accepted before it, with one exception. A GET that is one of the
   64 requests accepted after the most recent SET of its key (op 1 or 3, kept or rejected) may miss while the
   SET's write-buffer entry is undrained, even when the key is held. The GET then returns the miss fields.
   When it hits, its fields equal the held state. A GET of a key that is not held always misses, and outside
   the window the outcome is exact. A kept entry drains within a few cycles, so the window has a wide margin.

Same key, two SETs
   SETs of one key are decided in request order, and each is compared with the version left by the SETs
   before it, whether those have drained or not. For example, a key held at 0x0000, then SET 0x7000, then SET
   0xE000: the first is kept, and the second is compared with 0x7000 and kept. A SET with the same version as
   the held one, or exactly 0x8000 away, is rejected.

Same set and way
   A kept SET replaces the key in its way at once, in request order. A GET of the replaced key accepted after
   the SET misses, and one accepted before it sees the old key. If the SET's key was held in the other way,
   that way becomes invalid, so a key is never held twice.

A drain against a read
   A drain takes only an SRAM cycle that no read uses, and an entry drained just after a read is still seen by
   that request's compare. Drain timing changes no outcome except the GET miss window above.

Same sketch word, increments
   Increments of one counter in consecutive cycles are all counted, and the counter after n increments is its
   value plus n, saturating at 0xFFFF. Each request's estimate includes its own increment and every earlier
   one.

Increment against the aging sweep
   No increment is lost and no counter is halved twice in one sweep. The result is as if the halving and the
   increments were applied in the order in which they read the bank, and which order that is, is free.

Increment against a SKETCH_VALUE read
   The read returns the counter after the increments that reached the bank before it. Increments still being
   written back are not included. The order against traffic is free.

Aging sweep
   A sweep starts ``AGING_INTERVAL`` core cycles after the last halving read of the previous one and halves every
   counter once. The count of these cycles stays at zero while ``AGING_INTERVAL`` is 0 or the sketch clear runs,
   so the first sweep starts ``AGING_INTERVAL`` cycles after the clear or after a nonzero value takes effect. A
   sweep that has started completes, even when ``AGING_INTERVAL`` becomes 0 by a write or an AXI4-Lite reset.
   During the sweep a request's estimate may combine rows that are halved and rows that are not. The
   recently-reported keys are forgotten at the start of each sweep, so a key can be reported again. STATUS bit 1
   is high during a sweep. Changing ``AGING_INTERVAL`` applies to the interval being counted.

AXI4-Lite access during traffic
   A write to PROMOTE_THRESHOLD or AGING_INTERVAL takes effect no later than the cycle in which its B response is
   valid. Requests in flight at that time may use either threshold, and once a request has used the new value,
   every later one does. A SKETCH_VALUE read uses SKETCH_INDEX as it stands in the cycle after the one in which
   its read address is accepted. A write of SKETCH_INDEX whose B response is valid in that cycle or earlier
   therefore applies to this read, and a later one to the next read. A write and a read of the same register at
   the same time are in free order.

Core reset alone
   ``req_ready``, ``rsp_valid`` and ``prm_valid`` fall within three cycles of ``core_rst_n`` low at the port and
   stay low through the clears. Every accepted request whose response has not left the port is dropped without a
   response, and queued reports are dropped. STATUS bit 0 is low until the clears are done (256 cycles for the
   slices, 128 for the sketch, then the credits), and the statistics other than STALL_CYCLES read zero until then.
   STALL_CYCLES counts from the third ``core_clk`` edge that samples ``core_rst_n`` high, so it includes requests
   that wait during the clears. A request presented in the first cycle after release waits for ``req_ready``. The
   AXI4-Lite slave keeps working and the configuration is kept.

AXI4-Lite reset alone
   Every AXI4-Lite output is low during the reset, an outstanding transfer gets no response, and the registers
   return to their reset values. Requests keep flowing and use the reset configuration from then on. Counting
   the first ``axil_aclk`` edge that samples ``axil_aresetn`` high as edge 1, the ready outputs rise at edge 3,
   and an access presented since the release is taken at edge 4.

Both resets
   Each domain behaves as above, and the order of the two releases is free. ``req_ready`` rises when the core
   clears are done.

A reset during a SKETCH_VALUE read
   After a core reset alone the read completes once the sketch clear is done, and returns the counter at that time
   (zero unless counted requests arrived first). A read that the core side has answered before the reset returns
   that value instead, if ``sk_ack`` was high at an ``axil_aclk`` edge, where the slave samples it. An answer
   raised at an ``axil_aclk`` edge and cleared by the reset at the next ``core_clk`` edge is missed, and the read
   then waits for the clear. After an AXI4-Lite reset alone the read gets no response. The core drops the read, or
   ``sk_ack`` if it has already answered, when it sees ``sk_req`` low, and the next SKETCH_VALUE read waits for
   that and completes normally. After both resets the read gets no response and both halves are idle.

Minimum lengths of the resets are given in the Specification, section Resets.
