// Self-checking top-level testbench of kvc_top
module kvc_tb;
  import kvc_tb_pkg::*;

  localparam int SCAN_CHAINS = kvc_pkg::TOP_SCAN_CHAINS;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axil_aclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_aresetn = 1'b0;

  // Request, response and report streams
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_op = '0;
  logic [127:0] req_key = '0;
  logic [15:0]  req_version = '0;
  logic         req_way = 1'b0;
  logic [5:0]   req_len = '0;
  logic [15:0]  req_tag = '0;
  logic [255:0] req_wdata = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [255:0] rsp_value;
  logic [15:0]  rsp_tag;
  logic         rsp_hit;
  logic [15:0]  rsp_version;
  logic [5:0]   rsp_len;
  logic         prm_valid;
  logic         prm_ready = 1'b0;
  logic [127:0] prm_key;
  logic [15:0]  prm_estimate;

  // AXI4-Lite
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // Scan
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kvc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axil_aclk   (axil_aclk),
    .axil_aresetn(axil_aresetn),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_key     (req_key),
    .req_version (req_version),
    .req_way     (req_way),
    .req_len     (req_len),
    .req_tag     (req_tag),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_value   (rsp_value),
    .rsp_tag     (rsp_tag),
    .rsp_hit     (rsp_hit),
    .rsp_version (rsp_version),
    .rsp_len     (rsp_len),
    .prm_valid   (prm_valid),
    .prm_ready   (prm_ready),
    .prm_key     (prm_key),
    .prm_estimate(prm_estimate),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.111;
  int unsigned period_ps = 1111;
  longint      cycle_limit = 200000;
  bit          trace = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
  end

  // Clock generation: axil_aclk is core_clk divided by two, rising edges aligned
  initial begin
    int unsigned high_ps;
    int unsigned low_ps;
    #(1ps);
    high_ps = (period_ps + 1) / 2;
    low_ps = period_ps - high_ps;
    forever begin
      core_clk = 1'b1;
      axil_aclk = ~axil_aclk;
      #(high_ps * 1ps);
      core_clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // Failure reporting
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, reason);
      $finish;
    end
  endfunction

  // Random streams
  logic [63:0] rng_main;
  logic [63:0] rng_rsp;
  logic [63:0] rng_prm;

  function automatic int unsigned pick(input int unsigned range);
    return next_random(rng_main) % range;
  endfunction

  function automatic logic [127:0] random_key();
    return {next_random(rng_main), next_random(rng_main), next_random(rng_main), next_random(rng_main)};
  endfunction

  function automatic logic [255:0] random_value();
    return {random_key(), random_key()};
  endfunction

  // Shared state of the checkers

  kvc_model model = new();

  longint cycle = 0;
  longint axil_cycle = 0;

  request_t  request_queue[$];
  logic [127:0] pool[$];
  logic [15:0]  pool_version[logic [127:0]];
  accepted_t accepted_queue[$];
  logic [15:0] next_tag = 16'h0001;

  // Promotion checking
  typedef struct {
    logic [127:0] key;
    logic [15:0]  estimate;
    longint       cycle;
  } candidate_t;
  candidate_t candidate_queue[$];
  report_t    report_queue[$];
  bit [8191:0] prm_low_history = '0;

  // Case replay expectations
  typedef struct {
    logic [15:0]  tag;
    logic         hit;
    logic [15:0]  version;
    logic [5:0]   len;
    logic [255:0] value;
    bit           may_miss;
  } case_response_t;
  case_response_t case_responses[$];
  report_t        case_reports[$];
  bit             replay_mode = 1'b0;

  // Reset tracking
  bit     armed = 1'b0;
  int     core_reset_edges = 0;
  bit     core_init_pending = 1'b0;
  longint core_release_cycle = 0;
  bit     stall_exact = 1'b1;
  int     axil_reset_edges = 0;

  // Ready policies of the consumers: 0 high, 1 random, 2 low
  int rsp_mode = 0;
  int prm_mode = 0;
  int rsp_low_percent = 30;
  int rsp_burst_max = 12;
  int prm_low_percent = 40;
  int prm_burst_max = 24;

  // Measurement
  bit     measure_on = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  int     measure_count = 0;
  bit     latency_on = 1'b0;
  int     latency_worst = 0;
  int     latency_count = 0;
  int     latency_misses = 0;
  int     stall_edges = 0;
  longint last_accept_cycle = 0;
  longint accept_index = 0;

  // Request driver: inputs change at the falling edge, the design samples at the rising edge

  task automatic push(input request_t request);
    request.tag = next_tag;
    next_tag++;
    request_queue.push_back(request);
  endtask

  function automatic request_t make_request(input logic [1:0] op, input logic [127:0] key,
                                            input logic [15:0] version = 16'h0, input logic way = 1'b0,
                                            input int gap = 0);
    request_t request;
    request.op = op;
    request.key = key;
    request.version = version;
    request.way = way;
    request.len = 6'(pick(64));
    request.wdata = random_value();
    request.tag = '0;
    request.gap = gap;
    return request;
  endfunction

  task automatic push_get(input logic [127:0] key, input int gap = 0, input bit counted = 1'b1);
    push(make_request(counted ? OP_GET : OP_PROBE, key, 16'h0, 1'(pick(2)), gap));
  endtask

  task automatic push_set(input logic [127:0] key, input logic [15:0] version, input logic way,
                          input int gap = 0, input bit counted = 1'b1);
    push(make_request(counted ? OP_SET : OP_SET_UNCOUNTED, key, version, way, gap));
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (request_queue.size() > 0 && request_queue[0].gap > 0) begin
        req_valid = 1'b0;
        request_queue[0].gap--;
      end else if (request_queue.size() > 0) begin
        req_valid = 1'b1;
        req_op = request_queue[0].op;
        req_key = request_queue[0].key;
        req_version = request_queue[0].version;
        req_way = request_queue[0].way;
        req_len = request_queue[0].len;
        req_tag = request_queue[0].tag;
        req_wdata = request_queue[0].wdata;
        if (req_ready === 1'b1) void'(request_queue.pop_front());
      end else begin
        req_valid = 1'b0;
      end
    end
  end

  // Consumers
  int rsp_burst = 0;
  int prm_burst = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      case (rsp_mode)
        0: rsp_ready = 1'b1;
        2: rsp_ready = 1'b0;
        default: begin
          if (rsp_burst > 0) begin
            rsp_burst--;
            rsp_ready = 1'b0;
          end else if ((next_random(rng_rsp) % 100) < rsp_low_percent) begin
            rsp_burst = next_random(rng_rsp) % rsp_burst_max;
            rsp_ready = 1'b0;
          end else begin
            rsp_ready = 1'b1;
          end
        end
      endcase
      case (prm_mode)
        0: prm_ready = 1'b1;
        2: prm_ready = 1'b0;
        default: begin
          if (prm_burst > 0) begin
            prm_burst--;
            prm_ready = 1'b0;
          end else if ((next_random(rng_prm) % 100) < prm_low_percent) begin
            prm_burst = next_random(rng_prm) % prm_burst_max;
            prm_ready = 1'b0;
          end else begin
            prm_ready = 1'b1;
          end
        end
      endcase
    end
  end

  // Core-side monitor and scoreboard

  logic         hold_rsp = 1'b0;
  response_t    held_rsp;
  logic         hold_prm = 1'b0;
  logic [127:0] held_prm_key;
  logic [15:0]  held_prm_estimate;

  function automatic string describe(input response_t r);
    return $sformatf("tag %04h hit %0d version %04h len %0d value %064h", r.tag, r.hit, r.version, r.len, r.value);
  endfunction

  function automatic void flush_core();
    accepted_queue.delete();
    candidate_queue.delete();
    report_queue.delete();
    case_responses.delete();
    case_reports.delete();
    model.clear_core();
    hold_rsp = 1'b0;
    hold_prm = 1'b0;
    stall_exact = 1'b1;
  endfunction

  // Check one response against the reference, in request order
  function automatic void check_response(input accepted_t item, input response_t seen);
    response_t expected;
    bit may_miss;
    bit counted;
    logic [15:0] estimate;
    string where;

    where = $sformatf("%s key %s accepted at cycle %0d", item.request.op[0] ? "SET" : "GET",
                      hex128(item.request.key), item.cycle);
    model.evaluate(item, expected, may_miss, counted, estimate);
    if (seen.tag !== expected.tag)
      fail($sformatf("response out of order: %s, expected tag %04h, seen tag %04h", where, expected.tag, seen.tag));
    if (item.request.op[0]) begin
      if (seen !== expected)
        fail($sformatf("SET response: %s, expected %s, seen %s", where, describe(expected), describe(seen)));
    end else begin
      response_t miss = expected;
      miss.hit = 1'b0;
      miss.value = '0;
      miss.version = '0;
      miss.len = '0;
      if (!(seen === expected || (may_miss && seen === miss)))
        fail($sformatf("GET response%s: %s, expected %s, seen %s", may_miss ? " (may miss)" : "", where,
                       describe(expected), describe(seen)));
      if (seen.hit) model.get_hits++;
      if (counted && !seen.hit && model.threshold != 0 && estimate >= model.threshold) begin
        candidate_t candidate;
        candidate.key = item.request.key;
        candidate.estimate = estimate;
        candidate.cycle = item.cycle;
        candidate_queue.push_back(candidate);
      end
    end
  endfunction

  function automatic void check_case_response(input accepted_t item, input response_t seen);
    case_response_t expected;
    bit exact;
    if (case_responses.size() == 0) begin
      fail($sformatf("response tag %04h beyond the case's expected responses", seen.tag));
      return;
    end
    expected = case_responses.pop_front();
    exact = seen.tag === expected.tag && seen.hit === expected.hit && seen.version === expected.version &&
            seen.len === expected.len && seen.value === expected.value;
    if (!exact && !(expected.may_miss && seen.tag === expected.tag && seen.hit === 1'b0 &&
                    seen.version === '0 && seen.len === '0 && seen.value === '0))
      fail($sformatf("case response of request accepted at cycle %0d: expected tag %04h hit %0d version %04h len %0d value %064h%s, seen %s",
                     item.cycle, expected.tag, expected.hit, expected.version, expected.len, expected.value,
                     expected.may_miss ? " (may miss)" : "", describe(seen)));
  endfunction

  // A report may be dropped only when the queue can be full, which needs prm_ready low shortly before
  function automatic bit drop_possible(input longint accepted);
    for (longint c = accepted - 256; c <= accepted + 16; c++)
      if (c >= 0 && prm_low_history[c % 8192]) return 1'b1;
    return 1'b0;
  endfunction

  // Match candidate reports against the reports seen, in order
  function automatic void resolve_reports(input bit final_pass);
    while (candidate_queue.size() > 0) begin
      candidate_t candidate = candidate_queue[0];
      if (model.recently_reported(candidate.key)) begin
        void'(candidate_queue.pop_front());
        continue;
      end
      if (report_queue.size() > 0) begin
        report_t seen = report_queue[0];
        if (seen.key === candidate.key && seen.estimate === candidate.estimate) begin
          void'(candidate_queue.pop_front());
          void'(report_queue.pop_front());
          model.reports++;
          model.note_report(candidate.key);
          continue;
        end
      end else if (!final_pass) begin
        break;
      end
      if (!drop_possible(candidate.cycle)) begin
        if (report_queue.size() > 0)
          fail($sformatf("report mismatch: expected key %s estimate %04h (GET accepted at cycle %0d), seen key %s estimate %04h",
                         hex128(candidate.key), candidate.estimate, candidate.cycle, hex128(report_queue[0].key),
                         report_queue[0].estimate));
        else
          fail($sformatf("missing report: key %s estimate %04h (GET accepted at cycle %0d)", hex128(candidate.key),
                         candidate.estimate, candidate.cycle));
        return;
      end
      void'(candidate_queue.pop_front());
      model.report_drops++;
    end
    if (final_pass && report_queue.size() > 0)
      fail($sformatf("unexpected report: key %s estimate %04h at cycle %0d", hex128(report_queue[0].key),
                     report_queue[0].estimate, report_queue[0].cycle));
  endfunction

  bit grace;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    prm_low_history[cycle % 8192] = armed && !prm_ready;

    // Reset: outputs low within 3 cycles, traffic in flight dropped
    grace = armed && !core_rst_n && core_reset_edges < 3;
    if (!core_rst_n) begin
      if (core_reset_edges >= 3) begin
        if (req_ready !== 1'b0) fail("req_ready high during core reset");
        if (rsp_valid !== 1'b0) fail("rsp_valid high during core reset");
        if (prm_valid !== 1'b0) fail("prm_valid high during core reset");
      end
      if (core_reset_edges == 3) begin
        flush_core();
        armed = 1'b1;
      end
      core_reset_edges++;
    end else if (core_reset_edges != 0) begin
      if (core_reset_edges < 4) fail("core reset shorter than its minimum");
      core_reset_edges = 0;
      core_init_pending = 1'b1;
      core_release_cycle = cycle;
    end

    if (armed && core_rst_n) begin
      // Clear after reset
      if (core_init_pending) begin
        if (req_valid) stall_exact = 1'b0;
        if (rsp_valid !== 1'b0) fail("rsp_valid high before the post-reset clear finished");
        if (prm_valid !== 1'b0) fail("prm_valid high before the post-reset clear finished");
        if (req_ready === 1'b1) begin
          if (cycle - core_release_cycle < CLEAR_CYCLES)
            fail($sformatf("req_ready high %0d cycles after core reset, before the metadata clear can finish",
                           cycle - core_release_cycle));
          core_init_pending = 1'b0;
        end
      end
      if (req_ready !== 1'b0 && req_ready !== 1'b1) fail("req_ready unknown");

      // Acceptance
      if (req_valid && req_ready) begin
        accepted_t item;
        item.request.op = req_op;
        item.request.key = req_key;
        item.request.version = req_version;
        item.request.way = req_way;
        item.request.len = req_len;
        item.request.tag = req_tag;
        item.request.wdata = req_wdata;
        item.request.gap = 0;
        item.cycle = cycle;
        item.index = accept_index;
        model.note_accept(accept_index, cycle);
        accept_index++;
        accepted_queue.push_back(item);
        if (trace) $display("%0d accept op %0d key %s version %04h way %0d tag %04h", cycle, req_op, hex128(req_key),
                            req_version, req_way, req_tag);
        model.requests++;
        last_accept_cycle = cycle;
        if (measure_on && !req_op[0]) begin
          if (measure_first < 0) measure_first = cycle;
          measure_last = cycle;
          measure_count = measure_count + 1;
        end
      end
      if (req_valid && !req_ready) begin
        model.stall_cycles++;
        stall_edges = stall_edges + 1;
      end

      // Response stream
      if (hold_rsp && (rsp_valid !== 1'b1 || rsp_tag !== held_rsp.tag || rsp_hit !== held_rsp.hit ||
                       rsp_value !== held_rsp.value || rsp_version !== held_rsp.version || rsp_len !== held_rsp.len))
        fail("response changed while rsp_ready was low");
      hold_rsp = rsp_valid && !rsp_ready;
      held_rsp = '{rsp_hit, rsp_value, rsp_tag, rsp_version, rsp_len};
      if (rsp_valid && rsp_ready) begin
        response_t seen;
        seen = '{rsp_hit, rsp_value, rsp_tag, rsp_version, rsp_len};
        if (trace) $display("%0d response %s", cycle, describe(seen));
        if (accepted_queue.size() == 0) begin
          fail($sformatf("response with no request outstanding: %s", describe(seen)));
        end else begin
          accepted_t item;
          item = accepted_queue.pop_front();
          if (replay_mode) check_case_response(item, seen);
          else check_response(item, seen);
          if (latency_on && !item.request.op[0]) begin
            if (!seen.hit) latency_misses++;
            else if (cycle - item.cycle > latency_worst) latency_worst = int'(cycle - item.cycle);
            latency_count++;
          end
        end
      end

      // Report stream
      if (hold_prm && (prm_valid !== 1'b1 || prm_key !== held_prm_key || prm_estimate !== held_prm_estimate))
        fail("promotion report changed while prm_ready was low");
      hold_prm = prm_valid && !prm_ready;
      held_prm_key = prm_key;
      held_prm_estimate = prm_estimate;
      if (prm_valid && prm_ready) begin
        if (replay_mode) begin
          if (case_reports.size() == 0)
            fail($sformatf("unexpected report: key %s estimate %04h", hex128(prm_key), prm_estimate));
          else begin
            report_t expected;
            expected = case_reports.pop_front();
            if (expected.key !== prm_key || expected.estimate !== prm_estimate)
              fail($sformatf("report: expected key %s estimate %04h, seen key %s estimate %04h",
                             hex128(expected.key), expected.estimate, hex128(prm_key), prm_estimate));
          end
        end else begin
          report_t seen;
          if (trace) $display("%0d report key %s estimate %04h", cycle, hex128(prm_key), prm_estimate);
          seen.key = prm_key;
          seen.estimate = prm_estimate;
          seen.cycle = cycle;
          report_queue.push_back(seen);
        end
      end
      if (!replay_mode) resolve_reports(1'b0);
    end else if (grace) begin
      // Responses still leaving in the first reset cycles must be correct
      if (rsp_valid && rsp_ready && accepted_queue.size() > 0 && !replay_mode) begin
        accepted_t item;
        item = accepted_queue.pop_front();
        check_response(item, '{rsp_hit, rsp_value, rsp_tag, rsp_version, rsp_len});
      end
      hold_rsp = 1'b0;
      hold_prm = 1'b0;
    end
  end

  // AXI4-Lite master and monitor

  // AXI inputs change at the core falling edge inside the high phase of axil_aclk
  task automatic axil_step();
    do @(negedge core_clk); while (axil_aclk !== 1'b1);
  endtask

  // Sample readies a little after driving, so that a ready that follows valid combinationally is seen
  task automatic settle();
    #(20ps);
  endtask

  longint ar_handshake_cycle = -1;
  longint ar_accept_axil = -1;   // axil_aclk cycle in which the last read address was accepted
  int     axil_timeout = 3000;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit aborted,
                            input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0,
                            input bit immediate = 1'b0);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit both_before = 1'b0;
    int steps = 0;
    int b_wait = b_delay;
    aborted = 1'b0;
    response = 2'b11;
    forever begin
      if (!immediate) axil_step();
      immediate = 1'b0;
      if (!axil_aresetn) begin
        aborted = 1'b1;
        break;
      end
      both_before = aw_done && w_done;
      axil_awvalid = !aw_done && aw_delay == 0;
      axil_awaddr = address;
      axil_wvalid = !w_done && w_delay == 0;
      axil_wdata = data;
      axil_wstrb = strobe;
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      if (axil_bvalid === 1'b1 && !both_before) fail($sformatf("write %03h: B before AW and W", address));
      if (axil_bvalid === 1'b1 && b_wait > 0) b_wait--;
      axil_bready = both_before && axil_bvalid === 1'b1 && b_wait == 0;
      settle();
      if (axil_awvalid && axil_awready === 1'b1) aw_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) w_done = 1'b1;
      if (axil_bready) begin
        response = axil_bresp;
        axil_step();
        break;
      end
      steps++;
      if (steps > axil_timeout) fail($sformatf("AXI4-Lite write to %03h never completed", address));
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (!aborted && !axil_aresetn) aborted = 1'b1;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted, input int ar_delay = 0, input int r_delay = 0,
                           input bit immediate = 1'b0);
    bit ar_done = 1'b0;
    int steps = 0;
    int r_wait = r_delay;
    aborted = 1'b0;
    data = '0;
    response = 2'b11;
    forever begin
      if (!immediate) axil_step();
      immediate = 1'b0;
      if (!axil_aresetn) begin
        aborted = 1'b1;
        break;
      end
      if (axil_rvalid === 1'b1 && !ar_done) fail($sformatf("read %03h: R before AR", address));
      axil_arvalid = !ar_done && ar_delay == 0;
      axil_araddr = address;
      if (ar_delay > 0) ar_delay--;
      if (axil_rvalid === 1'b1 && r_wait > 0) r_wait--;
      axil_rready = ar_done && axil_rvalid === 1'b1 && r_wait == 0;
      settle();
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_done = 1'b1;
        ar_handshake_cycle = cycle + 1;
        ar_accept_axil = axil_cycle;
      end
      if (axil_rready) begin
        data = axil_rdata;
        response = axil_rresp;
        axil_step();
        break;
      end
      steps++;
      if (steps > axil_timeout) fail($sformatf("AXI4-Lite read of %03h never completed", address));
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Checked accesses for registers whose outcome is known
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit aborted;
    axil_write(address, data, strobe, response, aborted);
    if (aborted) fail($sformatf("write to %03h abandoned without a reset", address));
    if (response !== expected)
      fail($sformatf("write to %03h: expected response %0b, seen %0b", address, expected, response));
    if (address == ADDR_THRESHOLD && expected == RESP_OKAY) begin
      for (int b = 0; b < 2; b++) if (strobe[b]) model.threshold[8*b+:8] = data[8*b+:8];
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axil_read(address, data, response, aborted);
    if (aborted) fail($sformatf("read of %03h abandoned without a reset", address));
    if (response !== expected)
      fail($sformatf("read of %03h: expected response %0b, seen %0b", address, expected, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (register %03h): expected %08h, seen %08h", what, address, expected, data));
  endtask

  // Protocol checks on the AXI4-Lite outputs
  logic        hold_b = 1'b0;
  logic [1:0]  held_bresp;
  logic        hold_r = 1'b0;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  always @(posedge axil_aclk) begin
    axil_cycle <= axil_cycle + 1;
    if (trace) $display("%0d axil rst %b aw %b%b w %b%b b %b%b/%0b ar %b%b r %b%b/%0b %08h", cycle, axil_aresetn,
                        axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready, axil_bresp,
                        axil_arvalid, axil_arready, axil_rvalid, axil_rready, axil_rresp, axil_rdata);
    if (!axil_aresetn) begin
      axil_reset_edges <= axil_reset_edges + 1;
      if (axil_reset_edges >= 3 && armed) begin
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
          fail("AXI4-Lite ready high during axil reset");
        if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
          fail("AXI4-Lite response valid during axil reset");
      end
      hold_b <= 1'b0;
      hold_r <= 1'b0;
    end else begin
      axil_reset_edges <= 0;
      if (armed && axil_reset_edges == 0) begin
        if (hold_b && (axil_bvalid !== 1'b1 || axil_bresp !== held_bresp))
          fail("B channel changed while bready was low");
        if (hold_r && (axil_rvalid !== 1'b1 || axil_rdata !== held_rdata || axil_rresp !== held_rresp))
          fail("R channel changed while rready was low");
        if (axil_rvalid === 1'b1 && axil_rresp !== RESP_OKAY && axil_rdata !== '0)
          fail("error read returned data other than zero");
        if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
          fail("AXI4-Lite control output unknown");
      end
      hold_b <= axil_bvalid && !axil_bready;
      held_bresp <= axil_bresp;
      hold_r <= axil_rvalid && !axil_rready;
      held_rdata <= axil_rdata;
      held_rresp <= axil_rresp;
    end
  end

  // Sequencing helpers

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ready(input int limit = 2000);
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) fail("req_ready did not rise after reset");
    end while (req_ready !== 1'b1 || core_init_pending);
  endtask

  // Requests pushed while the reset is low wait at the port from the first cycle after the release
  task automatic core_reset(input int length, input int waiting = 0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int i = 0; i < waiting; i++) begin
      logic [127:0] key = (pool.size() > 0) ? pool[pick(pool.size())] : random_key();
      if (pick(100) < 40) push_set(key, next_version(key), 1'(pick(2)));
      else push_get(key);
    end
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic axil_reset(input int length);
    axil_step();
    axil_aresetn = 1'b0;
    repeat (length) axil_step();
    axil_aresetn = 1'b1;
    model.threshold = THRESHOLD_RESET;
  endtask

  // Wait until every request has been answered and every report resolved
  task automatic wait_quiet(input int limit = 20000);
    int waited = 0;
    int idle = 0;
    while (request_queue.size() > 0 || accepted_queue.size() > 0 || req_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("requests not answered: %0d waiting, %0d outstanding, req_ready %0b",
                       request_queue.size(), accepted_queue.size(), req_ready));
    end
    while (idle < 24 && prm_mode != 2) begin
      @(negedge core_clk);
      idle = (prm_valid === 1'b1) ? 0 : idle + 1;
      waited++;
      if (waited > limit) fail("promotion reports never drained");
    end
    if (!replay_mode && prm_mode != 2) resolve_reports(1'b1);
  endtask

  // Wait for quiet, then let the write buffers drain and the may-miss windows close
  task automatic settle_state();
    wait_quiet();
    cycles(MAY_MISS_CYCLES + 8);
  endtask

  task automatic start_run();
    rng_main = seed_state(seed, 1);
    rng_rsp = seed_state(seed, 2);
    rng_prm = seed_state(seed, 3);
    fork
      core_reset(8);
      axil_reset(4);
    join
    wait_ready();
  endtask

  task automatic check_statistics(input string label);
    expect_register(ADDR_REQUESTS, model.requests, {label, ": REQUESTS"});
    expect_register(ADDR_GETS, model.gets, {label, ": GETS"});
    expect_register(ADDR_GET_HITS, model.get_hits, {label, ": GET_HITS"});
    expect_register(ADDR_SETS, model.sets, {label, ": SETS"});
    expect_register(ADDR_SETS_KEPT, model.sets_kept, {label, ": SETS_KEPT"});
    expect_register(ADDR_REPORTS, model.reports, {label, ": REPORTS"});
    expect_register(ADDR_REPORT_DROPS, model.report_drops, {label, ": REPORT_DROPS"});
    if (stall_exact) expect_register(ADDR_STALL_CYCLES, model.stall_cycles, {label, ": STALL_CYCLES"});
  endtask

  task automatic expect_statistics_zero(input string label);
    for (logic [11:0] address = ADDR_REQUESTS; address <= ADDR_STALL_CYCLES; address += 4)
      expect_register(address, 32'h0, {label, ": statistics counter after core reset"});
  endtask

  // Compare every row counter of a key with the reference sketch
  task automatic check_sketch(input logic [127:0] key, input string label);
    for (int r = 0; r < 4; r++) begin
      logic [9:0] index = row_index(key, r);
      write_register(ADDR_SKETCH_INDEX, {20'h0, 2'(r), index});
      expect_register(ADDR_SKETCH_VALUE, {16'h0, model.counter[r][index]},
                      $sformatf("%s: sketch row %0d index %0d", label, r, index));
    end
  endtask

  task automatic finish_pass();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Traffic generators

  // Keys crowded into a few sets so that ways collide
  task automatic build_pool(input int sets_used, input int keys_per_set, input int spread_keys);
    pool.delete();
    pool_version.delete();
    for (int s = 0; s < sets_used; s++) begin
      logic [1:0] slice = 2'(s);
      logic [7:0] set = 8'(pick(256));
      for (int k = 0; k < keys_per_set; k++) begin
        logic [127:0] key = key_in_set(random_key(), slice, set);
        pool.push_back(key);
        pool_version[key] = 16'(pick(65536));
      end
    end
    for (int k = 0; k < spread_keys; k++) begin
      logic [127:0] key = random_key();
      pool.push_back(key);
      pool_version[key] = 16'(pick(65536));
    end
  endtask

  function automatic logic [15:0] next_version(input logic [127:0] key);
    int choice = pick(100);
    logic [15:0] version = pool_version[key];
    if (choice < 60) version = version + 16'(1 + pick(16));
    else if (choice < 70) version = version;
    else if (choice < 78) version = version + 16'h8000;
    else if (choice < 84) version = version + 16'h7FFF;
    else if (choice < 90) version = version - 16'(1 + pick(16));
    else version = 16'(pick(65536));
    if (newer(version, pool_version[key])) pool_version[key] = version;
    return version;
  endfunction

  // Mixed traffic over the pool
  task automatic random_traffic(input int count, input int set_percent, input int gap_percent, input int max_gap);
    for (int i = 0; i < count; i++) begin
      logic [127:0] key = pool[pick(pool.size())];
      int gap = (pick(100) < gap_percent) ? 1 + pick(max_gap) : 0;
      int choice = pick(100);
      if (choice < set_percent) push_set(key, next_version(key), 1'(pick(2)), gap, pick(100) < 85);
      else push_get(key, gap, pick(100) < 85);
      while (request_queue.size() > 8) @(negedge core_clk);
    end
  endtask

  // Read every key of the pool once the windows have closed, so that every outcome is exact
  task automatic sweep_pool();
    foreach (pool[i]) push_get(pool[i], 0, 1'b0);
    wait_quiet();
  endtask

  // Tests

  task automatic test_workload();
    logic [127:0] stored[$];
    logic [127:0] hot[4];
    logic [127:0] key;
    real lookups;

    cycle_limit = 40000;
    start_run();

    // Warm-up
    for (int i = 0; i < 1024; i++) begin
      key = random_key();
      stored.push_back(key);
      push_set(key, 16'(pick(65536)), 1'(pick(2)));
      while (request_queue.size() > 8) @(negedge core_clk);
    end
    foreach (hot[i]) hot[i] = random_key();
    settle_state();

    // Sustained GETs
    measure_on = 1'b1;
    for (int i = 0; i < 4096; i++) begin
      int choice = pick(100);
      if (choice < 70) key = stored[pick(stored.size())];
      else if (choice < 80) key = hot[pick(4)];
      else key = random_key();
      push_get(key);
      while (request_queue.size() > 8) @(negedge core_clk);
    end
    wait_quiet();
    measure_on = 1'b0;
    if (measure_count != 4096) fail($sformatf("measured %0d GETs, expected 4096", measure_count));
    lookups = 1000.0 * measure_count / (real'(measure_last - measure_first + 1) * period_ns);
    $display("FIGURE lookups_mps %0.1f", lookups);

    // Isolated hits
    cycles(MAY_MISS_CYCLES + 8);
    latency_on = 1'b1;
    for (int i = 0; i < 32; i++) begin
      do key = stored[pick(stored.size())]; while (model.held_way(key) < 0);
      push_get(key);
      wait_quiet();
      cycles(4);
    end
    latency_on = 1'b0;
    if (latency_misses != 0) fail($sformatf("%0d isolated GETs of held keys missed", latency_misses));
    $display("FIGURE hit_latency_cycles %0d", latency_worst);
    if (latency_worst > HIT_LATENCY_LIMIT)
      fail($sformatf("read-hit latency %0d cycles exceeds %0d", latency_worst, HIT_LATENCY_LIMIT));

    check_statistics("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_random();
    int profile = seed % 3;
    logic [127:0] key;
    cycle_limit = 60000;
    start_run();
    write_register(ADDR_THRESHOLD, 3);

    case (profile)
      0: build_pool(6, 5, 40);
      1: build_pool(4, 8, 8);
      default: build_pool(12, 3, 80);
    endcase
    rsp_mode = 1;
    prm_mode = 1;
    rsp_low_percent = (profile == 1) ? 40 : 20;

    random_traffic(4000, 35, 10, 6);
    random_traffic(3000, 50, 0, 1);
    prm_mode = 0;
    random_traffic(2000, 30, 20, 3);
    rsp_mode = 0;
    settle_state();
    sweep_pool();
    check_statistics("random");
    for (int i = 0; i < 4; i++) check_sketch(pool[pick(pool.size())], "random");
  endtask

  // Directed case files
  string cases_dir = "tests/cases";

  task automatic read_case(input string path, output bit ok);
    int file;
    string line;
    int count;
    logic [11:0] address;
    logic [31:0] data;
    request_t request;
    case_response_t expected;
    report_t report;
    logic [255:0] wide0;
    logic [255:0] wide1;
    logic [255:0] fields[8];
    logic [1023:0] extra;
    int gap;
    request_t requests[$];

    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    case_responses.delete();
    case_reports.delete();
    while (!$feof(file)) begin
      int hash;
      string head;
      line = "";
      void'($fgets(line, file));
      hash = -1;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          hash = i;
          break;
        end
      if (hash >= 0) line = line.substr(0, hash - 1);
      count = $sscanf(line, "%s", head);
      if (count != 1) continue;
      if (head == "C") begin
        if ($sscanf(line, "C %h %h", address, data) != 2) fail($sformatf("%s: bad line '%s'", path, line));
        write_register(address, data);
      end else if (head == "R") begin
        if ($sscanf(line, "R %d %h %h %h %h %h %h %h", gap, fields[0], fields[1], fields[2], fields[3], fields[4],
                    fields[5], fields[6]) != 8)
          fail($sformatf("%s: bad line '%s'", path, line));
        request.gap = gap;
        request.op = fields[0][1:0];
        request.key = fields[1][127:0];
        request.version = fields[2][15:0];
        request.way = fields[3][0];
        request.len = fields[4][5:0];
        request.tag = fields[5][15:0];
        request.wdata = fields[6];
        requests.push_back(request);
      end else if (head == "E") begin
        if ($sscanf(line, "E %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]) != 6)
          fail($sformatf("%s: bad line '%s'", path, line));
        expected.tag = fields[0][15:0];
        expected.hit = fields[1][0];
        expected.version = fields[2][15:0];
        expected.len = fields[3][5:0];
        expected.value = fields[4];
        expected.may_miss = fields[5][0];
        case_responses.push_back(expected);
      end else if (head == "P") begin
        if ($sscanf(line, "P %h %h", fields[0], fields[1]) != 2) fail($sformatf("%s: bad line '%s'", path, line));
        report.key = fields[0][127:0];
        report.estimate = fields[1][15:0];
        report.cycle = 0;
        case_reports.push_back(report);
      end else begin
        fail($sformatf("%s: unknown line '%s'", path, line));
      end
    end
    $fclose(file);
    if (requests.size() == 0) fail($sformatf("%s holds no requests", path));
    if (requests.size() != case_responses.size())
      fail($sformatf("%s: %0d requests but %0d expected responses", path, requests.size(), case_responses.size()));
    foreach (requests[i]) request_queue.push_back(requests[i]);
    ok = 1'b1;
  endtask

  task automatic test_cases();
    int index_file;
    string name;
    string path;
    int replayed = 0;
    bit ok;
    cycle_limit = 400000;
    void'($value$plusargs("cases=%s", cases_dir));
    start_run();
    index_file = $fopen({cases_dir, "/index.txt"}, "r");
    if (index_file == 0) fail($sformatf("cannot open %s/index.txt", cases_dir));
    while (!$feof(index_file)) begin
      string line = "";
      void'($fgets(line, index_file));
      if ($sscanf(line, "%s", name) != 1 || name[0] == "#") continue;
      path = {cases_dir, "/", name};
      if (name.len() < 4 || name.substr(name.len() - 4, name.len() - 1) != ".txt") path = {path, ".txt"};

      // Fresh state for every case
      replay_mode = 1'b1;
      fork
        core_reset(6);
        axil_reset(3);
      join
      wait_ready();
      read_case(path, ok);
      wait_quiet(100000);
      if (case_responses.size() != 0) fail($sformatf("%s: %0d responses never came", path, case_responses.size()));
      if (case_reports.size() != 0)
        fail($sformatf("%s: %0d reports never came, next key %s", path, case_reports.size(),
                       hex128(case_reports[0].key)));
      $display("case %s replayed", name);
      replayed++;
    end
    $fclose(index_file);
    if (replayed == 0) fail("index.txt names no case");
    replay_mode = 1'b0;

    // The bench is at its limit of twelve runs, so this case runs after the case files
    hash_pairs();
  endtask

  // Core reset in mid-traffic, with the AXI4-Lite side reading all along
  bit background_reads = 1'b0;
  bit background_busy = 1'b0;

  task automatic background_reader(input logic [15:0] threshold);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int turn = 0;
    background_busy = 1'b1;
    while (background_reads) begin
      logic [11:0] address = (turn % 2 == 0) ? ADDR_ID : ADDR_THRESHOLD;
      axil_read(address, data, response, aborted);
      if (!aborted) begin
        if (response !== RESP_OKAY) fail($sformatf("background read of %03h: response %0b", address, response));
        if (address == ADDR_ID && data !== ID_VALUE) fail($sformatf("ID read %08h during core traffic", data));
        if (address == ADDR_THRESHOLD && data !== {16'h0, threshold})
          fail($sformatf("PROMOTE_THRESHOLD read %08h while the core was reset, expected %04h", data, threshold));
      end
      turn++;
    end
    background_busy = 1'b0;
  endtask

  task automatic test_reset_core();
    int lengths[3] = '{4, 5, 11};
    logic [31:0] data;
    cycle_limit = 60000;
    start_run();
    write_register(ADDR_THRESHOLD, 4);
    build_pool(4, 4, 24);
    rsp_mode = 1;
    rsp_low_percent = 15;
    rsp_burst_max = 6;
    background_reads = 1'b1;
    fork
      background_reader(16'd4);
    join_none
    foreach (lengths[n]) begin
      random_traffic(300 + pick(200), 40, 5, 3);

      // Reset while requests keep coming; they resume in the first cycle after the release
      random_traffic(12, 40, 0, 1);
      core_reset(lengths[n], 8);
      cycles(20);
      if (!core_init_pending || req_ready) fail("core reset did not start the post-reset clear");
      wait_ready();
      random_traffic(200, 40, 5, 3);
    end
    background_reads = 1'b0;
    while (background_busy) @(negedge core_clk);
    rsp_mode = 0;
    settle_state();
    sweep_pool();

    // Statistics zeroed and STATUS through the clear
    core_reset(4);
    cycles(4);
    expect_register(ADDR_STATUS, 32'h0, "STATUS during the post-reset clear");
    expect_statistics_zero("reset_core");
    wait_ready();
    expect_register(ADDR_STATUS, 32'h1, "STATUS after the post-reset clear");
    expect_register(ADDR_THRESHOLD, 32'd4, "PROMOTE_THRESHOLD kept through core reset");
    random_traffic(200, 40, 5, 3);
    settle_state();
    sweep_pool();
    check_statistics("reset_core");
    read_register(ADDR_ID, data);
  endtask

  // AXI4-Lite reset in mid-traffic
  task automatic axil_traffic(input int count);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    for (int i = 0; i < count; i++) begin
      case (pick(4))
        0: begin
          axil_read(ADDR_ID, data, response, aborted);
          if (!aborted && (data !== ID_VALUE || response !== RESP_OKAY)) fail("ID read wrong");
        end
        1: begin
          axil_write(ADDR_SKETCH_INDEX, {20'h0, 12'(pick(4096))}, 4'hF, response, aborted, pick(3), pick(3), pick(3));
          if (!aborted && response !== RESP_OKAY) fail("SKETCH_INDEX write refused");
        end
        2: begin
          axil_write(ADDR_THRESHOLD, {16'h0, THRESHOLD_RESET}, 4'hF, response, aborted, pick(3), pick(3));
          if (!aborted && response !== RESP_OKAY) fail("PROMOTE_THRESHOLD write refused");
        end
        default: begin
          axil_read(ADDR_SKETCH_VALUE, data, response, aborted, 0, pick(3));
          if (!aborted && response !== RESP_OKAY) fail("SKETCH_VALUE read refused");
        end
      endcase
    end
  endtask

  bit axil_stop = 1'b0;

  task automatic test_reset_axil();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [127:0] hot[4];
    int lengths[4] = '{2, 3, 6, 9};
    cycle_limit = 40000;
    start_run();
    build_pool(4, 4, 24);
    foreach (hot[i]) begin
      hot[i] = random_key();
      pool.push_back(hot[i]);
      pool_version[hot[i]] = 0;
    end
    rsp_mode = 1;
    rsp_low_percent = 10;
    rsp_burst_max = 5;

    // Core traffic runs across every reset with the threshold at its reset value
    foreach (lengths[n]) begin
      fork
        random_traffic(500, 25, 5, 2);
        begin
          axil_stop = 1'b0;
          fork
            while (!axil_stop) axil_traffic(1);
            begin
              cycles(60 + pick(120));
              axil_stop = 1'b1;
              axil_reset(lengths[n]);
            end
          join
          expect_register(ADDR_SKETCH_INDEX, 32'h0, "SKETCH_INDEX after axil reset");
          expect_register(ADDR_THRESHOLD, {16'h0, THRESHOLD_RESET}, "PROMOTE_THRESHOLD after axil reset");
          expect_register(ADDR_AGING, 32'h0, "AGING_INTERVAL after axil reset");
        end
      join
    end
    wait_quiet();

    // Reset at every cycle of a write and of a read, with B and R held back
    for (int offset = 0; offset < 8; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        ar_handshake_cycle = -1;
        fork
          if (kind == 0) axil_write(ADDR_SKETCH_INDEX, 32'h2AA, 4'hF, response, aborted, 0, 1, 6);
          else axil_read(ADDR_ID, data, response, aborted, 0, 6);
          begin
            repeat (offset + 1) axil_step();
            axil_reset(2);
          end
        join
        repeat (2) axil_step();
        expect_register(ADDR_SKETCH_INDEX, 32'h0, $sformatf("SKETCH_INDEX after axil reset at offset %0d", offset));
        expect_register(ADDR_ID, ID_VALUE, $sformatf("ID after axil reset at offset %0d", offset));
      end
    end

    // Accesses held through a reset complete only after it, in the first cycle after the release
    write_register(ADDR_SKETCH_INDEX, 32'h155);
    axil_step();
    axil_aresetn = 1'b0;
    axil_arvalid = 1'b1;
    axil_araddr = ADDR_SKETCH_INDEX;
    axil_awvalid = 1'b1;
    axil_awaddr = ADDR_THRESHOLD;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h0000_0007;
    axil_wstrb = 4'hF;
    repeat (6) axil_step();
    axil_aresetn = 1'b1;
    model.threshold = THRESHOLD_RESET;
    fork
      begin
        axil_read(ADDR_SKETCH_INDEX, data, response, aborted, 0, 0, 1'b1);
        if (aborted || response !== RESP_OKAY || data !== 32'h0)
          fail($sformatf("read in the first cycle after axil reset: data %08h response %0b", data, response));
      end
      begin
        axil_write(ADDR_THRESHOLD, 32'h7, 4'hF, response, aborted, 0, 0, 0, 1'b1);
        if (aborted || response !== RESP_OKAY) fail("write in the first cycle after axil reset refused");
      end
    join
    model.threshold = 16'h7;
    expect_register(ADDR_THRESHOLD, 32'h7, "PROMOTE_THRESHOLD written after axil reset");

    // The core takes the reset value from then on
    random_traffic(400, 25, 5, 2);
    wait_quiet();
    axil_reset(2);
    random_traffic(600, 25, 5, 2);
    rsp_mode = 0;
    settle_state();
    sweep_pool();
    check_statistics("reset_axil");
  endtask

  // Minimum-length resets from a random state
  task automatic test_reset_min();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    cycle_limit = 40000;
    start_run();
    build_pool(4, 4, 32);
    rsp_mode = 1;
    prm_mode = 1;
    rsp_burst_max = 6;
    for (int round = 0; round < 2; round++) begin
      write_register(ADDR_THRESHOLD, 5);
      write_register(ADDR_SKETCH_INDEX, 32'h3A5);

      // Both together, accesses waiting for the first cycle after each release
      random_traffic(300, 40, 5, 3);
      random_traffic(6, 40, 0, 1);
      fork
        core_reset(4, 8);
        begin
          axil_reset(2);
          axil_read(ADDR_THRESHOLD, data, response, aborted, 0, 0, 1'b1);
          if (aborted || data !== {16'h0, THRESHOLD_RESET} || response !== RESP_OKAY)
            fail($sformatf("PROMOTE_THRESHOLD %08h in the first cycle after both resets", data));
        end
      join
      wait_ready();
      expect_register(ADDR_SKETCH_INDEX, 32'h0, "SKETCH_INDEX after both resets");
      expect_register(ADDR_AGING, 32'h0, "AGING_INTERVAL after both resets");
      wait_quiet();
      check_sketch(pool[0], "after both resets");

      // Core alone
      write_register(ADDR_THRESHOLD, 6);
      random_traffic(300, 40, 5, 3);
      random_traffic(6, 40, 0, 1);
      core_reset(4, 8);
      axil_read(ADDR_THRESHOLD, data, response, aborted);
      if (aborted || data !== 32'd6 || response !== RESP_OKAY)
        fail($sformatf("PROMOTE_THRESHOLD %08h just after core reset", data));
      expect_register(ADDR_STATUS, 32'h0, "STATUS during the post-reset clear");
      wait_ready();
      wait_quiet();

      // AXI4-Lite alone, in mid-traffic
      fork
        random_traffic(300, 40, 5, 3);
        begin
          cycles(100 + pick(100));
          axil_reset(2);
          axil_read(ADDR_THRESHOLD, data, response, aborted, 0, 0, 1'b1);
          if (aborted || data !== {16'h0, THRESHOLD_RESET} || response !== RESP_OKAY)
            fail($sformatf("PROMOTE_THRESHOLD %08h in the first cycle after axil reset", data));
        end
      join
      wait_quiet();
      prm_mode = 0;
      settle_state();
      sweep_pool();
      stall_exact = 1'b0;
      check_statistics("reset_min");
      prm_mode = 1;
    end
  endtask

  // A reset in every cycle of the SKETCH_VALUE transfer
  logic [127:0] probe_key;
  int           probe_count = 7;

  task automatic load_probe();
    for (int i = 0; i < probe_count; i++) push_get(probe_key);
    wait_quiet();
    write_register(ADDR_SKETCH_INDEX, {20'h0, 2'd2, row_index(probe_key, 2)});
  endtask

  task automatic test_reset_handshake();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int transfer;
    cycle_limit = 120000;
    start_run();
    write_register(ADDR_THRESHOLD, 0);
    probe_key = random_key();
    load_probe();

    // Length of an undisturbed transfer
    read_register(ADDR_SKETCH_VALUE, data);
    transfer = int'(cycle - ar_handshake_cycle);
    if (data !== probe_count) fail($sformatf("SKETCH_VALUE %08h, expected %0d", data, probe_count));
    $display("SKETCH_VALUE transfer: %0d core cycles from AR to the end of R", transfer);

    // Core reset at every core-cycle offset
    for (int offset = 0; offset <= transfer + 2; offset++) begin
      ar_handshake_cycle = -1;
      fork
        begin
          axil_read(ADDR_SKETCH_VALUE, data, response, aborted);
          if (aborted || response !== RESP_OKAY) fail("SKETCH_VALUE read across core reset failed");
          if (data !== 32'h0 && data !== probe_count)
            fail($sformatf("SKETCH_VALUE %08h across core reset at offset %0d", data, offset));
        end
        begin
          while (ar_handshake_cycle < 0 || cycle < ar_handshake_cycle + offset) @(negedge core_clk);
          if (trace) $display("%0d core reset at offset %0d, AR at %0d", cycle, offset, ar_handshake_cycle);
          core_reset(4);
          push_get(random_key(), 0, 1'b0);
        end
      join
      wait_ready();
      wait_quiet();
      load_probe();
      expect_register(ADDR_SKETCH_VALUE, probe_count, $sformatf("SKETCH_VALUE after core reset at offset %0d", offset));
    end

    // AXI4-Lite reset at every axil-cycle offset, core traffic running
    build_pool(4, 2, 8);
    for (int offset = 0; offset <= transfer / 2 + 2; offset++) begin
      ar_handshake_cycle = -1;
      fork
        random_traffic(60, 30, 0, 1);
        axil_read(ADDR_SKETCH_VALUE, data, response, aborted);
        begin
          while (ar_handshake_cycle < 0) @(negedge core_clk);
          repeat (offset) axil_step();
          if (trace) $display("%0d axil reset at offset %0d, AR at %0d", cycle, offset, ar_handshake_cycle);
          axil_reset(2);
        end
      join
      write_register(ADDR_SKETCH_INDEX, {20'h0, 2'd2, row_index(probe_key, 2)});
      expect_register(ADDR_SKETCH_VALUE, probe_count, $sformatf("SKETCH_VALUE after axil reset at offset %0d", offset));
      wait_quiet();
      for (int i = 0; i < 60; i++) push_get(probe_key, 0, 1'b0);
      wait_quiet();
    end

    // The same with the core idle. The read then enters its flight cycle on an axil_aclk edge, so one offset
    // drops the request in exactly that cycle, which core traffic on the bank would shift.
    for (int offset = 0; offset <= transfer / 2 + 2; offset++) begin
      ar_handshake_cycle = -1;
      fork
        axil_read(ADDR_SKETCH_VALUE, data, response, aborted);
        begin
          while (ar_handshake_cycle < 0) @(negedge core_clk);
          repeat (offset) axil_step();
          if (trace) $display("%0d axil reset at offset %0d, core idle", cycle, offset);
          axil_reset(2);
        end
      join
      write_register(ADDR_SKETCH_INDEX, {20'h0, 2'd2, row_index(probe_key, 2)});
      expect_register(ADDR_SKETCH_VALUE, probe_count, $sformatf("SKETCH_VALUE after axil reset at offset %0d, core idle",
                                                                offset));
    end

    // AXI4-Lite reset while the counter read waits for a bank that counted hits keep busy. The flood key
    // is held, so its GETs hit and never meet the threshold that the reset restores.
    for (int offset = 0; offset < 16; offset++) begin
      logic [127:0] busy = random_key();
      logic [11:0] index = {2'd2, row_index(busy, 2)};
      bit flooding = 1'b1;
      push_set(busy, 16'h0001, 1'(offset % 2), 0, 1'b0);
      settle_state();
      write_register(ADDR_SKETCH_INDEX, {20'h0, index});
      ar_handshake_cycle = -1;
      fork
        while (flooding) begin
          push_get(busy);
          while (request_queue.size() > 4) @(negedge core_clk);
        end
        begin
          cycles(8);
          fork
            axil_read(ADDR_SKETCH_VALUE, data, response, aborted);
            begin
              while (ar_handshake_cycle < 0) @(negedge core_clk);
              repeat (offset) axil_step();
              if (trace) $display("%0d axil reset at offset %0d beside the flood", cycle, offset);
              axil_reset(2);
            end
          join
          flooding = 1'b0;
        end
      join
      wait_quiet();
      write_register(ADDR_SKETCH_INDEX, {20'h0, index});
      expect_register(ADDR_SKETCH_VALUE, {16'h0, model.counter[2][index[9:0]]},
                      $sformatf("SKETCH_VALUE after axil reset at offset %0d beside the flood", offset));
    end

    // A counter read of a bank that a hot key reads in every cycle gets its bubble and completes
    // while the flood goes on, in each of the eight banks
    for (int bank = 0; bank < 8; bank++) begin
      int row = bank / 2;
      logic [127:0] busy;
      logic [11:0] index;
      bit flooding = 1'b1;
      int waited;
      do busy = random_key(); while (row_index(busy, row)[0] != 1'(bank % 2));
      index = {2'(row), row_index(busy, row)};
      push_set(busy, 16'h0001, 1'b0, 0, 1'b0);
      settle_state();
      write_register(ADDR_SKETCH_INDEX, {20'h0, index});
      ar_handshake_cycle = -1;
      fork
        while (flooding) begin
          push_get(busy);
          while (request_queue.size() > 4) @(negedge core_clk);
        end
        begin
          cycles(8);
          read_register(ADDR_SKETCH_VALUE, data);
          waited = int'(cycle - ar_handshake_cycle);
          flooding = 1'b0;
          $display("SKETCH_VALUE of bank %0d under a flood: %0d core cycles from AR to the end of R", bank, waited);
          if (waited > transfer + 48)
            fail($sformatf("SKETCH_VALUE of bank %0d under a flood took %0d core cycles, %0d without one", bank, waited,
                           transfer));
        end
      join
      wait_quiet();
    end

    settle_state();
    sweep_pool();
  endtask

  // Review cases
  function automatic logic [127:0] fresh_key(input logic [1:0] slice);
    return key_in_set(random_key(), slice, 8'(pick(256)));
  endfunction

  function automatic logic [127:0] fresh_key_except(input logic [1:0] slice, input logic [7:0] set);
    return key_in_set(random_key(), slice, set + 8'(1 + pick(255)));
  endfunction

  // A SET stream to one slice may lose at most one cycle per SET, to its urgent bubble
  task automatic set_stream(input logic [1:0] slice, input int spacing, input int sets, input string label);
    int baseline;
    logic [127:0] readers[8];
    foreach (readers[i]) readers[i] = fresh_key(slice);
    settle_state();
    baseline = stall_edges;
    for (int i = 0; i < sets * spacing; i++) begin
      if (i % spacing == spacing - 1) push_set(fresh_key(slice), 16'(pick(65536)), 1'(pick(2)));
      else push_get(readers[i % 8]);
    end
    while (request_queue.size() > 0 || accepted_queue.size() > 0) @(negedge core_clk);
    if (stall_edges - baseline > sets)
      fail($sformatf("%s: %0d stall cycles for %0d SETs", label, stall_edges - baseline, sets));
    $display("%s: %0d stall cycles for %0d SETs", label, stall_edges - baseline, sets);
  endtask

  task automatic test_review();
    logic [127:0] key;
    logic [127:0] other;
    logic [127:0] keys[$];
    logic [15:0] versions[5] = '{16'h0000, 16'h7FFF, 16'h8000, 16'h9000, 16'hFFFF};
    longint first;
    longint last;
    int baseline;
    cycle_limit = 90000;
    start_run();
    write_register(ADDR_THRESHOLD, 0);

    // R1: a kept entry drains in the cycle in which an older SET is rejected
    begin
      logic [127:0] victim = fresh_key(2'd1);
      logic [127:0] filler[4];
      foreach (filler[i]) filler[i] = fresh_key_except(2'd1, set_of(victim));
      push_set(victim, 16'h0100, 1'b0);
      settle_state();
      for (int distance = 1; distance <= 8; distance++) begin
        for (int repeat_index = 0; repeat_index < 5; repeat_index++) begin
          push_set(fresh_key_except(2'd1, set_of(victim)), 16'(pick(65536)), 1'(pick(2)));
          for (int i = 1; i < distance; i++) push_get(filler[i % 4]);
          push_set(victim, 16'h0050, 1'(pick(2)));
          for (int i = 0; i < 10; i++) push_get(filler[i % 4]);
        end
      end
      wait_quiet();
      push_set(fresh_key(2'd1), 16'h1234, 1'b1);
      wait_quiet();
      set_stream(2'd1, 2, 40, "R1 credits after drain-and-reject");
    end

    // R2: versions at the edges of the serial compare, into empty and occupied ways after reset
    core_reset(4);
    wait_ready();
    foreach (versions[v]) begin
      logic [1:0] slice = 2'(v % 4);
      logic [7:0] set = 8'(pick(256));
      key = key_in_set(random_key(), slice, set);
      other = key_in_set(random_key(), slice, set);
      push_set(key, versions[v], 1'b0);
      push_set(other, versions[v], 1'b1);
      push_set(key_in_set(random_key(), slice, set), versions[v], 1'b0);
      push_set(other, versions[v] + 16'h8000, 1'b1);
      push_set(other, versions[v], 1'b1);
      push_set(other, versions[v] + 16'h7FFF, 1'b1);
      push_set(other, versions[v] + 16'h7FFF + 16'h8001, 1'b0);
      push_set(other, versions[v] + 16'h7FFF, 1'b0);
      push_set(other, versions[v] + 16'h8000 + 16'h7FFF, 1'b0);
      push_set(other, versions[v] + 16'h8000, 1'b0);
      keys.push_back(key);
      keys.push_back(other);
    end
    settle_state();
    foreach (keys[i]) push_get(keys[i]);
    wait_quiet();

    // R2: a SET whose key is valid in the other way clears that way
    key = fresh_key(2'd3);
    push_set(key, 16'h4000, 1'b0);
    settle_state();
    push_set(key, 16'h4001, 1'b1);
    settle_state();
    push_get(key);
    push_set(key_in_set(random_key(), 2'd3, set_of(key)), 16'h0001, 1'b1);
    settle_state();
    push_get(key);
    push_set(key, 16'h0002, 1'b0);
    settle_state();
    push_get(key);
    wait_quiet();

    // R3: GET K every cycle after SET K must hit once the window has passed
    key = fresh_key(2'd0);
    push_set(key, 16'h0010, 1'b0);
    for (int i = 0; i < 200; i++) push_get(key);
    wait_quiet();
    key = fresh_key(2'd0);
    push_set(key, 16'h0010, 1'b1);
    push_get(fresh_key(2'd1));
    for (int i = 0; i < 200; i++) push_get(key);
    wait_quiet();

    // A lone SET drains while other GETs to its slice leave no free cycle, within the may-miss window
    for (int slice = 0; slice < 4; slice++) begin
      logic [127:0] readers[4];
      foreach (readers[i]) readers[i] = fresh_key(2'(slice));
      key = fresh_key(2'(slice));
      push_set(key, 16'h0020, 1'(slice % 2));
      for (int i = 0; i < MAY_MISS_CYCLES + 32; i++) push_get(readers[i % 4]);
      push_get(key);
      wait_quiet();
    end

    // R3: G G G S flood to one slice
    begin
      logic [127:0] readers[3];
      foreach (readers[i]) readers[i] = fresh_key(2'd2);
      measure_on = 1'b1;
      measure_first = -1;
      measure_count = 0;
      first = -1;
      baseline = model.requests;
      for (int i = 0; i < 400; i++) begin
        if (i % 4 == 3) push_set(fresh_key(2'd2), 16'(pick(65536)), 1'(pick(2)));
        else push_get(readers[i % 3]);
      end
      wait_quiet();
      measure_on = 1'b0;
      $display("R3 G G G S flood: 400 requests accepted over %0d cycles", last_accept_cycle - measure_first + 1);
      if (last_accept_cycle - measure_first + 1 > 500 + 4)
        fail($sformatf("G G G S flood took %0d cycles for 400 requests", last_accept_cycle - measure_first + 1));
    end

    // R4: alternating slices every cycle, tags checked in order
    begin
      logic [127:0] by_slice[4][6];
      foreach (by_slice[s, k]) by_slice[s][k] = fresh_key(2'(s));
      foreach (by_slice[s, k]) push_set(by_slice[s][k], 16'h0100, 1'(k % 2));
      settle_state();
      for (int i = 0; i < 400; i++) begin
        int s = (i < 200) ? i % 4 : ((i % 2) * 2 + (i / 7) % 2);
        if (i % 5 == 4) push_set(by_slice[s][pick(6)], 16'h0100 + 16'(i), 1'(pick(2)));
        else push_get(by_slice[s][pick(6)], 0, pick(2));
      end
      settle_state();
      foreach (by_slice[s, k]) push_get(by_slice[s][k]);
      wait_quiet();
    end

    // R6: the same outcome with and without time to drain between two SETs
    begin
      logic [15:0] chains[4][3] = '{'{16'h0000, 16'h7000, 16'hE000}, '{16'h0000, 16'h7FFF, 16'hFFFF},
                                     '{16'h0000, 16'h8000, 16'h7000}, '{16'hF000, 16'h6FFF, 16'h0000}};
      foreach (chains[c]) begin
        for (int spacing = 0; spacing <= 12; spacing++) begin
          key = fresh_key(2'(spacing % 4));
          push_set(key, chains[c][0], 1'b0);
          settle_state();
          push_set(key, chains[c][1], 1'(spacing % 2));
          for (int i = 0; i < spacing; i++) push_get(fresh_key(2'(spacing % 4)));
          push_set(key, chains[c][2], 1'(spacing / 2 % 2));
          wait_quiet();
        end
        key = fresh_key(2'd0);
        push_set(key, chains[c][0], 1'b0);
        settle_state();
        push_set(key, chains[c][1], 1'b1);
        settle_state();
        push_set(key, chains[c][2], 1'b0);
        settle_state();
        push_get(key);
        wait_quiet();
      end
    end

    // C1: the clear of the other way decided from the buffered view
    for (int spacing = 0; spacing <= 8; spacing++) begin
      logic [7:0] set = 8'(pick(256));
      key = key_in_set(random_key(), 2'd1, set);
      other = key_in_set(random_key(), 2'd1, set);
      push_set(key, 16'h1000, 1'b0);
      settle_state();
      push_set(key, 16'h1001, 1'b1);
      for (int i = 0; i < spacing; i++) push_get(fresh_key(2'd1));
      push_set(other, 16'h0001, 1'b0);
      push_set(key, 16'h1002, 1'b0);
      push_set(key_in_set(random_key(), 2'd1, set), 16'h0001, 1'b1);
      settle_state();
      push_get(key);
      push_get(other);
      wait_quiet();
    end

    // C3: promotion on any counted GET miss, once per key until the table is cleared
    write_register(ADDR_THRESHOLD, 2);
    key = random_key();
    push_get(key);
    push_get(key, 0, 1'b0);
    push_get(key);
    push_get(key);
    push_set(key, 16'h0001, 1'b0, 0, 1'b0);
    other = random_key();
    push_set(other, 16'h0001, 1'b0);
    push_get(other);
    push_get(other, 0, 1'b0);
    wait_quiet();
    write_register(ADDR_THRESHOLD, 0);

    // C4: eviction counts from the kept SET, drained or not
    for (int spacing = 0; spacing <= 6; spacing++) begin
      logic [7:0] set = 8'(pick(256));
      key = key_in_set(random_key(), 2'd0, set);
      other = key_in_set(random_key(), 2'd0, set);
      push_set(key, 16'h2000, 1'b0);
      settle_state();
      push_set(other, 16'h0001, 1'b0);
      for (int i = 0; i < spacing; i++) push_get(fresh_key(2'(i)));
      push_get(key);
      push_set(key, 16'h1000, 1'b1);
      push_get(key);
      settle_state();
      push_get(key);
      push_get(other);
      wait_quiet();
    end

    // Back-to-back SETs fill every write-buffer slot of a slice
    for (int slice = 0; slice < 4; slice++) begin
      keys.delete();
      for (int i = 0; i < 12; i++) begin
        keys.push_back(fresh_key(2'(slice)));
        push_set(keys[i], 16'(pick(65536)), 1'(pick(2)));
        request_queue[$].len = (i % 2 == 0) ? 6'h3F : 6'(pick(64)) | 6'h08;
      end
      settle_state();
      foreach (keys[i]) push_get(keys[i]);
      wait_quiet();
    end

    // A kept SET to one way leaves an older entry that writes the other way in the view. Kept SETs to
    // other sets go first, so that the older entry takes every slot in turn.
    for (int slice = 0; slice < 4; slice++) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [7:0] set = 8'(pick(256));
        logic way = 1'((slot + slice) % 2);
        logic [127:0] resident = key_in_set(random_key(), 2'(slice), set);
        logic [127:0] evictor = key_in_set(random_key(), 2'(slice), set);
        logic [127:0] neighbour = key_in_set(random_key(), 2'(slice), set);
        push_set(resident, 16'h0001, way);
        settle_state();
        for (int i = 0; i < slot; i++) push_set(fresh_key_except(2'(slice), set), 16'(pick(65536)), 1'(pick(2)));
        push_set(evictor, 16'h0001, way);
        push_set(neighbour, 16'h0001, !way);
        push_get(resident);
        push_get(neighbour);
        push_get(resident);
        for (int i = 0; i < 4; i++) push_get(fresh_key_except(2'(slice), set));
        push_get(resident);
        settle_state();
        push_get(resident);
        push_get(evictor);
        push_get(neighbour);
        wait_quiet();
      end
    end

    // A SET that moves its key to the other way clears the old way from every slot in turn. A younger SET
    // into the new way then takes over the write, so the older entry is left as a clearer alone.
    for (int slice = 0; slice < 4; slice++) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int way = 0; way < 2; way++) begin
          logic [7:0] set = 8'(pick(256));
          logic [127:0] mover = key_in_set(random_key(), 2'(slice), set);
          logic [127:0] resident = key_in_set(random_key(), 2'(slice), set);
          logic [127:0] late = key_in_set(random_key(), 2'(slice), set);
          push_set(mover, 16'h0001, 1'(way));
          push_set(resident, 16'h0001, !1'(way));
          settle_state();
          for (int i = 0; i < slot; i++) push_set(fresh_key_except(2'(slice), set), 16'(pick(65536)), 1'(pick(2)));
          push_set(mover, 16'h0002, !1'(way));
          push_set(late, 16'h0001, !1'(way));
          push_get(resident);
          push_get(mover);
          push_set(resident, 16'h0002, 1'(way));
          push_get(late);
          push_set(mover, 16'h0003, 1'(way));
          settle_state();
          push_get(mover);
          push_get(resident);
          push_get(late);
          wait_quiet();
        end
      end
    end

    // R3, R9 and C5: SET every second, third, fourth and eighth request to each slice
    for (int slice = 0; slice < 4; slice++) begin
      set_stream(2'(slice), 2, 40, $sformatf("C5 slice %0d SET every second request", slice));
      set_stream(2'(slice), 3, 40, $sformatf("R9 slice %0d SET every third request", slice));
      set_stream(2'(slice), 4, 40, $sformatf("R3 slice %0d SET every fourth request", slice));
      set_stream(2'(slice), 8, 40, $sformatf("slice %0d SET every eighth request", slice));
    end

    // R5: every statistics counter after bursts of back-to-back events
    core_reset(4);
    wait_ready();
    keys.delete();
    for (int i = 0; i < 64; i++) begin
      keys.push_back(key_in_set(random_key(), 2'(i), 8'(i)));
      push_set(keys[i], 16'h0001, 1'b0);
    end
    settle_state();
    for (int i = 0; i < 1000; i++) push_get(keys[i % 64]);
    for (int i = 0; i < 200; i++) push_set(keys[i % 64], 16'h0002 + 16'(i / 64), 1'(i % 2));
    wait_quiet();
    write_register(ADDR_THRESHOLD, 1);
    prm_mode = 2;
    baseline = model.reports;
    for (int i = 0; i < 40; i++) push_get(random_key());
    wait_quiet();
    prm_mode = 0;
    wait_quiet();
    if (model.reports - baseline != PRM_DEPTH || model.report_drops != 40 - PRM_DEPTH)
      fail($sformatf("R5: %0d reports and %0d drops with prm_ready low, expected %0d and %0d",
                     model.reports - baseline, model.report_drops, PRM_DEPTH, 40 - PRM_DEPTH));
    check_statistics("R5");
    expect_register(ADDR_GET_HITS, 1000, "R5 GET_HITS after 1000 back-to-back hits");
  endtask

  // Rise-to-rise period of STATUS.sweep_active over several sweeps with no traffic
  task automatic sweep_period(input int interval, input int periods, output real period);
    logic [31:0] status;
    bit active = 1'b1;
    longint rises[$];
    longint limit = cycle + 400 * (periods + 2);
    write_register(ADDR_AGING, interval);
    while (rises.size() < periods + 1) begin
      read_register(ADDR_STATUS, status);
      if (status[1] && !active) rises.push_back(cycle);
      active = status[1];
      if (cycle > limit) fail($sformatf("%0d sweeps in %0d cycles with AGING_INTERVAL %0d", rises.size(),
                                        400 * (periods + 2), interval));
    end
    write_register(ADDR_AGING, 0);
    do read_register(ADDR_STATUS, status); while (status[1] && cycle < limit + 400);
    period = real'(rises[$] - rises[0]) / periods;
  endtask

  // Aging: hot-key flood over two intervals
  task automatic test_aging();
    logic [127:0] hot;
    logic [127:0] cold;
    logic [31:0] data;
    logic [31:0] status;
    int sweeps = 0;
    bit active = 1'b0;
    bit flooding = 1'b1;
    int worst_read = 0;
    logic [15:0] hot_counts[4];
    int cold_count = 48;
    cycle_limit = 120000;
    start_run();
    write_register(ADDR_THRESHOLD, 0);

    // Cold key on counters that the hot key never touches
    hot = random_key();
    do begin
      bit shared = 1'b0;
      cold = random_key();
      for (int r = 0; r < 4; r++) if (row_index(cold, r) == row_index(hot, r)) shared = 1'b1;
      if (!shared) break;
    end while (1);
    for (int i = 0; i < cold_count; i++) push_get(cold);
    wait_quiet();
    write_register(ADDR_AGING, 400);

    // Flood, watching STATUS and timing sketch reads of the busy bank
    fork
      begin
        while (flooding) begin
          push_get(hot);
          while (request_queue.size() > 4) @(negedge core_clk);
        end
      end
      begin
        while (sweeps < 2 || active) begin
          read_register(ADDR_STATUS, status);
          if (status[1] && !active) sweeps++;
          active = status[1];
          write_register(ADDR_SKETCH_INDEX, {20'h0, 2'(sweeps % 4), row_index(hot, sweeps % 4)});
          read_register(ADDR_SKETCH_VALUE, data);
          if (int'(cycle - ar_handshake_cycle) > worst_read) worst_read = int'(cycle - ar_handshake_cycle);
          if (cycle > 50000) fail("aging sweeps did not complete");
        end
        write_register(ADDR_AGING, 0);
        flooding = 1'b0;
      end
    join
    wait_quiet();
    $display("aging: %0d sweeps seen, worst SKETCH_VALUE read %0d core cycles", sweeps, worst_read);
    if (worst_read > 48) fail($sformatf("SKETCH_VALUE read took %0d core cycles during the flood", worst_read));
    read_register(ADDR_STATUS, status);
    if (status[1]) fail("sweep still active after the interval was cleared");

    // Cold counters halved once per sweep, no increment lost
    for (int r = 0; r < 4; r++) begin
      write_register(ADDR_SKETCH_INDEX, {20'h0, 2'(r), row_index(cold, r)});
      expect_register(ADDR_SKETCH_VALUE, cold_count >> sweeps, $sformatf("cold counter row %0d after %0d sweeps", r, sweeps));
      write_register(ADDR_SKETCH_INDEX, {20'h0, 2'(r), row_index(hot, r)});
      read_register(ADDR_SKETCH_VALUE, data);
      hot_counts[r] = data[15:0];
      if (data >= model.counter[r][row_index(hot, r)] || data == 0)
        fail($sformatf("hot counter row %0d reads %0d after %0d counted requests and %0d sweeps", r, data,
                       model.counter[r][row_index(hot, r)], sweeps));
    end
    for (int i = 0; i < 10; i++) push_get(hot);
    for (int i = 0; i < 10; i++) push_get(cold);
    wait_quiet();
    for (int r = 0; r < 4; r++) begin
      write_register(ADDR_SKETCH_INDEX, {20'h0, 2'(r), row_index(hot, r)});
      expect_register(ADDR_SKETCH_VALUE, hot_counts[r] + 10, $sformatf("hot counter row %0d after ten more", r));
      write_register(ADDR_SKETCH_INDEX, {20'h0, 2'(r), row_index(cold, r)});
      expect_register(ADDR_SKETCH_VALUE, (cold_count >> sweeps) + 10, $sformatf("cold counter row %0d after ten more", r));
    end

    // Sweep period against the interval. An idle bank halves one word per cycle, so a sweep lasts at least
    // 128 cycles whatever the interval, and the period must follow the interval cycle for cycle.
    begin
      real short_period;
      real long_period;
      sweep_period(16, 8, short_period);
      sweep_period(40, 8, long_period);
      $display("aging: sweep period %0.2f cycles at interval 16, %0.2f at interval 40", short_period, long_period);
      if (short_period < 128.0 + 16.0 - 1.0 || long_period < 128.0 + 40.0 - 1.0)
        fail($sformatf("sweep periods %0.2f and %0.2f are shorter than 128 cycles plus the interval", short_period,
                       long_period));
      if (long_period - short_period < 24.0 - 2.0 || long_period - short_period > 24.0 + 2.0)
        fail($sformatf("sweep period grew by %0.2f cycles for 24 more cycles of interval", long_period - short_period));
    end

    // Sweeps beside traffic that leaves every bank free in every second cycle cost no bubble
    begin
      int baseline = stall_edges;
      bit traffic = 1'b1;
      sweeps = 0;
      active = 1'b0;
      write_register(ADDR_AGING, 8);
      fork
        begin
          for (int i = 0; i < 1500; i++) begin
            push_get(random_key(), 0, i % 2 == 0);
            while (request_queue.size() > 4) @(negedge core_clk);
          end
          wait_quiet();
          traffic = 1'b0;
        end
        while (traffic) begin
          read_register(ADDR_STATUS, status);
          if (status[1] && !active) sweeps++;
          active = status[1];
        end
      join
      write_register(ADDR_AGING, 0);
      $display("aging: %0d sweeps beside traffic, %0d stall cycles", sweeps, stall_edges - baseline);
      if (sweeps < 2) fail($sformatf("%0d sweeps beside 1500 requests with AGING_INTERVAL 8", sweeps));
      if (stall_edges != baseline)
        fail($sformatf("%0d stall cycles while sweeping beside traffic with free bank cycles", stall_edges - baseline));
    end

    // A sweep clears the recently-reported table
    core_reset(4);
    wait_ready();
    write_register(ADDR_THRESHOLD, 2);
    key_report: begin
      logic [127:0] key = random_key();
      logic [127:0] late;
      logic [9:0] index;
      bit early;

      // Late key: its words in every row come after the first 64 of their banks, so its GETs
      // early in the sweep are counted before the sweep halves them
      do begin
        late = random_key();
        early = 1'b0;
        for (int r = 0; r < 4; r++) begin
          index = row_index(late, r);
          if (!index[7]) early = 1'b1;
        end
      end while (early);

      push_get(key);
      push_get(key);
      push_get(key);
      wait_quiet();
      write_register(ADDR_AGING, 300);
      sweeps = 0;
      active = 1'b0;
      while (sweeps < 1 || active) begin
        read_register(ADDR_STATUS, status);
        if (status[1] && !active) begin
          sweeps++;
          model.recent.delete();
          push_get(late);
          push_get(late);
          push_get(late, 4);
        end
        active = status[1];
        if (cycle > 58000) fail("no aging sweep seen");
      end
      write_register(ADDR_AGING, 0);
      for (int r = 0; r < 4; r++)
        foreach (model.counter[r][i]) model.counter[r][i] = model.counter[r][i] >> sweeps;
      model.recent.delete();
      push_get(key);
      wait_quiet();
      check_sketch(key, "after one sweep");
      check_sketch(late, "after one sweep");
      if (model.reports != 3) fail($sformatf("%0d reports around the sweep, expected 3", model.reports));
    end

    // A key counted past FFFF saturates its counters, is reported once at threshold FFFF and is halved by a sweep
    saturation: begin
      logic [127:0] key = random_key();
      write_register(ADDR_THRESHOLD, 32'hFFFF);
      for (int i = 0; i < 65536 + 16; i++) begin
        push_get(key);
        while (request_queue.size() > 8) @(negedge core_clk);
      end
      wait_quiet();
      check_sketch(key, "saturated");
      for (int r = 0; r < 4; r++)
        if (model.counter[r][row_index(key, r)] != 16'hFFFF) fail($sformatf("row %0d counter not saturated", r));
      if (model.reports != 4) fail($sformatf("%0d reports after saturation, expected 4", model.reports));
      write_register(ADDR_AGING, 300);
      sweeps = 0;
      active = 1'b0;
      while (sweeps < 1 || active) begin
        read_register(ADDR_STATUS, status);
        if (status[1] && !active) sweeps++;
        active = status[1];
        if (cycle > cycle_limit - 2000) fail("no aging sweep seen after saturation");
      end
      write_register(ADDR_AGING, 0);
      for (int r = 0; r < 4; r++)
        foreach (model.counter[r][i]) model.counter[r][i] = model.counter[r][i] >> sweeps;
      model.recent.delete();
      check_sketch(key, "saturated and halved");
    end
    check_statistics("aging");
  endtask

  // Register access
  task automatic test_axil();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [11:0] unmapped[8] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h048, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] counters[8] = '{ADDR_REQUESTS, ADDR_GETS, ADDR_GET_HITS, ADDR_SETS, ADDR_SETS_KEPT, ADDR_REPORTS,
                                 ADDR_REPORT_DROPS, ADDR_STALL_CYCLES};
    logic [127:0] key;
    cycle_limit = 40000;
    start_run();

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after the clear");
    expect_register(ADDR_THRESHOLD, {16'h0, THRESHOLD_RESET}, "PROMOTE_THRESHOLD reset value");
    expect_register(ADDR_AGING, 32'h0, "AGING_INTERVAL reset value");
    expect_register(ADDR_SKETCH_INDEX, 32'h0, "SKETCH_INDEX reset value");
    expect_register(ADDR_SKETCH_VALUE, 32'h0, "SKETCH_VALUE after the clear");
    expect_statistics_zero("axil");

    // Writable fields and byte strobes
    write_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(ADDR_THRESHOLD, 32'h0000_FFFF, "PROMOTE_THRESHOLD width");
    write_register(ADDR_THRESHOLD, 32'h1234_5678, RESP_OKAY, 4'b0001);
    expect_register(ADDR_THRESHOLD, 32'h0000_FF78, "PROMOTE_THRESHOLD byte 0 strobe");
    write_register(ADDR_THRESHOLD, 32'h1234_5678, RESP_OKAY, 4'b0010);
    expect_register(ADDR_THRESHOLD, 32'h0000_5678, "PROMOTE_THRESHOLD byte 1 strobe");
    write_register(ADDR_THRESHOLD, 32'h0000_0000, RESP_OKAY, 4'b0000);
    expect_register(ADDR_THRESHOLD, 32'h0000_5678, "PROMOTE_THRESHOLD with no strobe");
    write_register(ADDR_THRESHOLD, 32'hAB00_0000, RESP_OKAY, 4'b1100);
    expect_register(ADDR_THRESHOLD, 32'h0000_5678, "PROMOTE_THRESHOLD upper bytes");
    write_register(ADDR_SKETCH_INDEX, 32'hFFFF_FFFF);
    expect_register(ADDR_SKETCH_INDEX, 32'h0000_0FFF, "SKETCH_INDEX width");
    write_register(ADDR_SKETCH_INDEX, 32'h0000_0000, RESP_OKAY, 4'b0010);
    expect_register(ADDR_SKETCH_INDEX, 32'h0000_00FF, "SKETCH_INDEX byte 1 strobe");
    write_register(ADDR_SKETCH_INDEX, 32'h0000_0000, RESP_OKAY, 4'b0001);
    expect_register(ADDR_SKETCH_INDEX, 32'h0000_0000, "SKETCH_INDEX byte 0 strobe");

    // Read-only and unmapped addresses
    write_register(ADDR_ID, 32'h0, RESP_SLVERR);
    expect_register(ADDR_ID, ID_VALUE, "ID after a refused write");
    write_register(ADDR_STATUS, 32'h0, RESP_SLVERR);
    write_register(ADDR_SKETCH_VALUE, 32'h5, RESP_SLVERR);
    foreach (counters[i]) write_register(counters[i], 32'h1234, RESP_SLVERR);
    expect_statistics_zero("axil after refused writes");
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, RESP_SLVERR);
      if (data !== 32'h0) fail($sformatf("unmapped read of %03h returned %08h", unmapped[i], data));
      write_register(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    expect_register(ADDR_THRESHOLD, 32'h0000_5678, "PROMOTE_THRESHOLD after unmapped writes");

    // AW and W in either order, back-pressure on B and R
    for (int aw = 0; aw < 4; aw++)
      for (int w = 0; w < 4; w++) begin
        logic [31:0] value = {16'h0, 8'(aw), 8'(w + 1)};
        axil_write(ADDR_THRESHOLD, value, 4'hF, response, aborted, aw, w, (aw + w) % 4);
        if (response !== RESP_OKAY || aborted) fail($sformatf("write with AW delay %0d, W delay %0d", aw, w));
        axil_read(ADDR_THRESHOLD, data, response, aborted, w, aw);
        if (data !== value || response !== RESP_OKAY)
          fail($sformatf("read back %08h after AW delay %0d, W delay %0d, expected %08h", data, aw, w, value));
      end
    axil_write(12'h030, 32'h1, 4'hF, response, aborted, 3, 0, 5);
    if (response !== RESP_SLVERR) fail("SLVERR lost under B back-pressure");
    axil_read(12'h04C, data, response, aborted, 0, 6);
    if (response !== RESP_SLVERR || data !== 0) fail("SLVERR lost under R back-pressure");

    // Read and write at the same time
    fork
      write_register(ADDR_THRESHOLD, 32'h0000_0003);
      expect_register(ADDR_ID, ID_VALUE, "ID read beside a write");
    join
    expect_register(ADDR_THRESHOLD, 32'h3, "PROMOTE_THRESHOLD after a concurrent write");

    // Statistics and sketch reads after traffic
    build_pool(4, 3, 16);
    random_traffic(600, 35, 10, 3);
    settle_state();
    check_statistics("axil");
    foreach (pool[i]) if (i < 6) check_sketch(pool[i], "axil");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] index = 12'(pick(4096));
      write_register(ADDR_SKETCH_INDEX, {20'h0, index});
      expect_register(ADDR_SKETCH_VALUE, {16'h0, model.counter[index[11:10]][index[9:0]]},
                      $sformatf("SKETCH_VALUE at index %03h", index));
    end

    // A SKETCH_INDEX write beside a SKETCH_VALUE read, swept across the cycle that decides which index the read
    // uses. pineapple-kvc Interface Specification, section Where requests meet (AXI4-Lite access during traffic):
    // the read uses SKETCH_INDEX as it stands in the cycle after the one in which its read address is accepted, so
    // a write whose B response is valid in that cycle or earlier applies to this read, and a later one does not.
    // The expected counter follows from the cycles seen at the ports, and the sweep must land on both sides of
    // that boundary.
    begin
      logic [11:0] old_index;
      logic [11:0] new_index = 12'hFFF;
      logic [15:0] expected;
      logic [1:0] write_response;
      logic [1:0] read_response;
      bit write_aborted;
      bit read_aborted;
      bit monitoring;
      bit applied;
      longint b_valid_axil;
      bit seen_last_applied = 1'b0;
      bit seen_first_later = 1'b0;
      string sides = "";
      foreach (pool[i]) if (new_index == 12'hFFF && model.counter[0][row_index(pool[i], 0)] != 0)
        new_index = {2'd0, row_index(pool[i], 0)};
      if (new_index == 12'hFFF) fail("no counted key for the SKETCH_INDEX race");
      for (int tries = 0; tries < 64; tries++) begin
        old_index = 12'(pick(4096));
        if (model.counter[old_index[11:10]][old_index[9:0]] != model.counter[0][new_index[9:0]]) break;
      end
      if (model.counter[old_index[11:10]][old_index[9:0]] == model.counter[0][new_index[9:0]])
        fail("no second counter value for the SKETCH_INDEX race");
      // lead: axil_aclk cycles by which AW and W come before AR (negative: after)
      for (int lead = -3; lead <= 4; lead++) begin
        write_register(ADDR_SKETCH_INDEX, {20'h0, old_index});
        ar_accept_axil = -1;
        b_valid_axil = -1;
        monitoring = 1'b1;
        fork
          begin
            fork
              axil_write(ADDR_SKETCH_INDEX, {20'h0, new_index}, 4'hF, write_response, write_aborted,
                         lead < 0 ? -lead : 0, lead < 0 ? -lead : 0);
              axil_read(ADDR_SKETCH_VALUE, data, read_response, read_aborted, lead > 0 ? lead : 0);
            join
            monitoring = 1'b0;
          end
          while (monitoring) begin
            axil_step();
            if (b_valid_axil < 0 && axil_bvalid === 1'b1) b_valid_axil = axil_cycle;
          end
        join
        if (write_aborted || write_response !== RESP_OKAY || read_aborted || read_response !== RESP_OKAY)
          fail($sformatf("SKETCH_INDEX write beside a SKETCH_VALUE read, lead %0d: a response was not OKAY", lead));
        if (ar_accept_axil < 0 || b_valid_axil < 0)
          fail($sformatf("SKETCH_INDEX write beside a SKETCH_VALUE read, lead %0d: AR or B not seen", lead));
        applied = b_valid_axil <= ar_accept_axil + 1;
        sides = {sides, $sformatf(" %0d:%0d:%s", lead, b_valid_axil - ar_accept_axil, applied ? "new" : "old")};
        if (b_valid_axil == ar_accept_axil + 1) seen_last_applied = 1'b1;
        if (b_valid_axil == ar_accept_axil + 2) seen_first_later = 1'b1;
        expected = applied ? model.counter[0][new_index[9:0]] : model.counter[old_index[11:10]][old_index[9:0]];
        if (data !== {16'h0, expected})
          fail($sformatf("SKETCH_VALUE beside a SKETCH_INDEX write, lead %0d (AR in axil cycle %0d, B from %0d): %s",
                         lead, ar_accept_axil, b_valid_axil,
                         $sformatf("expected %08h (index %03h), seen %08h", {16'h0, expected},
                                   applied ? new_index : old_index, data)));
      end
      if (!seen_last_applied || !seen_first_later)
        fail("SKETCH_INDEX race: the sweep did not reach both sides of the cycle that decides the index");
      $display("SKETCH_INDEX write beside SKETCH_VALUE read (lead:B after AR:index used):%s", sides);
    end

    // Every lane of one word in each row and bank, read back to back beside counted traffic on other counters.
    // Lane l gets l + 1 counts, and the lower lane of each pair is counted last.
    begin
      logic [127:0] lane_keys[4][2][4];
      logic [127:0] busy[4];
      bit shared;
      bit traffic = 1'b1;
      foreach (lane_keys[r, b, ]) begin
        logic [6:0] word = 7'(pick(128));
        for (int l = 0; l < 4; l++) begin
          lane_keys[r][b][l] = key_at_index(random_key(), r, {2'(l), word, 1'(b)});
          if (row_index(lane_keys[r][b][l], r) != {2'(l), word, 1'(b)})
            fail($sformatf("key_at_index: row %0d index %03h, wanted %03h", r, row_index(lane_keys[r][b][l], r),
                           {2'(l), word, 1'(b)}));
        end
      end
      foreach (busy[k]) begin
        do begin
          busy[k] = random_key();
          shared = 1'b0;
          foreach (lane_keys[r, b, l])
            for (int row = 0; row < 4; row++)
              if (row_index(busy[k], row) == row_index(lane_keys[r][b][l], row)) shared = 1'b1;
        end while (shared);
      end
      for (int l = 3; l >= 0; l--)
        foreach (lane_keys[r, b, ]) for (int i = 0; i <= l; i++) push_get(lane_keys[r][b][l]);
      wait_quiet();
      fork
        while (traffic) begin
          push_get(busy[pick(4)]);
          while (request_queue.size() > 4) @(negedge core_clk);
        end
        begin
          foreach (lane_keys[r, b, l]) begin
            logic [9:0] index = row_index(lane_keys[r][b][l], r);
            write_register(ADDR_SKETCH_INDEX, {20'h0, 2'(r), index});
            expect_register(ADDR_SKETCH_VALUE, {16'h0, model.counter[r][index]},
                            $sformatf("SKETCH_VALUE row %0d bank %0d lane %0d", r, b, l));
          end
          traffic = 1'b0;
        end
      join
      wait_quiet();
    end

    // Aging interval width and strobes, left off
    write_register(ADDR_AGING, 32'hFFFF_FFFF);
    expect_register(ADDR_AGING, 32'h00FF_FFFF, "AGING_INTERVAL width");
    write_register(ADDR_AGING, 32'h0000_0000, RESP_OKAY, 4'b0011);
    expect_register(ADDR_AGING, 32'h00FF_0000, "AGING_INTERVAL low strobes");
    write_register(ADDR_AGING, 32'h0000_0000);
    expect_register(ADDR_AGING, 32'h0, "AGING_INTERVAL cleared");
    expect_register(ADDR_STATUS, 32'h1, "STATUS at the end");
  endtask

  // Keys two bits apart must not share all four sketch counters

  logic [127:0] cold_key;
  bit           cold_watch = 1'b0;

  always @(posedge core_clk)
    if (cold_watch && prm_valid === 1'b1 && prm_ready === 1'b1 && prm_key === cold_key)
      fail($sformatf("key %s reported with estimate %0d after its first GET", hex128(cold_key), prm_estimate));

  // 60 GETs of a hot key, then one GET of a key that differs from it in two bits ten apart
  task automatic hot_then_cold(input logic [127:0] hot, input int low_bit);
    int baseline;
    core_reset(4);
    wait_ready();
    write_register(ADDR_THRESHOLD, 50);
    rsp_mode = 0;
    prm_mode = 0;
    cold_key = hot ^ (128'b1 << low_bit) ^ (128'b1 << (low_bit + 10));
    cold_watch = 1'b1;
    baseline = model.reports;
    for (int i = 0; i < 60; i++) push_get(hot);
    wait_quiet();
    push_get(cold_key);
    wait_quiet();
    cold_watch = 1'b0;
    if (model.reports - baseline != 1)
      fail($sformatf("hot key %s: %0d reports, expected one", hex128(hot), model.reports - baseline));
    $display("hash: hot key %s, bits %0d and %0d flipped, no report of %s", hex128(hot), low_bit, low_bit + 10,
             hex128(cold_key));
  endtask

  task automatic hash_pairs();
    hot_then_cold(128'h0, 10);
    hot_then_cold(128'h1, 10);
    hot_then_cold(128'h0123_4567_89AB_CDEF_0011_2233_4455_6677, 10);
    hot_then_cold(random_key(), 10);
    hot_then_cold(random_key(), 25);
    hot_then_cold(random_key(), 50);
    hot_then_cold(random_key(), 90);
  endtask

  task automatic test_hash_rows();
    cycle_limit = 20000;
    start_run();
    hash_pairs();
  endtask

  // Run

  initial begin
    #(2ps);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "cases": test_cases();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_min": test_reset_min();
      "reset_handshake": test_reset_handshake();
      "review": test_review();
      "aging": test_aging();
      "axil": test_axil();
      "hash_rows": test_hash_rows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish_pass();
  end

endmodule
