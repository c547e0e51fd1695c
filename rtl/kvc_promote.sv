// Promotion reports. A counted GET that missed is reported when its updated estimate reaches the
// threshold and its key is not in the table of recently reported keys. Reports wait in a queue whose
// head register drives the port; a report that finds the queue full is dropped and counted, and its
// key stays out of the table so that a later miss can report it again.
module kvc_promote
  import kvc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 decide_valid,
  input  logic [OP_W-1:0]      decide_op,
  input  logic                 decide_hit,
  input  logic [KEY_W-1:0]     decide_key,
  input  logic [COUNTER_W-1:0] decide_estimate,
  input  logic [15:0]          threshold,
  input  logic                 sweep_start,

  output logic                 prm_valid,
  input  logic                 prm_ready,
  output logic [KEY_W-1:0]     prm_key,
  output logic [COUNTER_W-1:0] prm_estimate,

  output logic [31:0]          stat_reports,
  output logic [31:0]          stat_report_drops
);

  localparam int STORE_DEPTH = PRM_DEPTH - 1;
  localparam int STORE_PTR_W = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_W = $clog2(STORE_DEPTH + 1);
  localparam int RECENT_PTR_W = $clog2(RECENT_DEPTH);

  typedef struct packed {
    logic [KEY_W-1:0]     key;
    logic [COUNTER_W-1:0] estimate;
  } report_t;

  logic [RECENT_DEPTH-1:0]  recent_valid;
  logic [KEY_W-1:0]         recent_key [RECENT_DEPTH];
  logic [RECENT_PTR_W-1:0]  recent_next;
  logic [RECENT_DEPTH-1:0]  recent_match;
  logic [RECENT_DEPTH-1:0]  recent_load;

  logic                     candidate;
  logic                     queue_full;
  logic                     report;
  logic                     drop;
  report_t                  incoming;

  logic                     head_valid;
  logic [STORE_COUNT_W-1:0] store_count;
  logic [STORE_PTR_W-1:0]   store_read;
  logic [STORE_PTR_W-1:0]   store_write;
  logic                     pop;
  logic                     head_open;
  logic                     head_from_store;
  logic                     head_from_report;
  logic                     head_load;
  logic                     store_push;
  logic                     head_clk;
  logic [STORE_DEPTH-1:0]   store_load;
  logic [STORE_DEPTH-1:0]   store_clk;
  report_t                  head;
  report_t                  store [STORE_DEPTH];

  // Decision
  always_comb begin
    for (int entry = 0; entry < RECENT_DEPTH; entry++) begin
      recent_match[entry] = recent_valid[entry] && recent_key[entry] == decide_key;
    end
  end

  assign candidate = decide_valid && decide_op == 2'b00 && !decide_hit && threshold != '0 && decide_estimate >= threshold && recent_match == '0;
  assign queue_full = head_valid && store_count == STORE_COUNT_W'(STORE_DEPTH);
  assign report = candidate && !queue_full;
  assign drop = candidate && queue_full;
  assign incoming.key = decide_key;
  assign incoming.estimate = decide_estimate;

  // Recently reported keys, oldest replaced first
  always_comb begin
    for (int entry = 0; entry < RECENT_DEPTH; entry++) begin
      recent_load[entry] = report && recent_next == RECENT_PTR_W'(entry);
    end
  end

  for (genvar entry = 0; entry < RECENT_DEPTH; entry++) begin : g_recent
    logic             entry_clk;
    logic [KEY_W-1:0] entry_key;

    kvc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (recent_load[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key <= decide_key;
    end

    assign recent_key[entry] = entry_key;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
      recent_next <= '0;
    end else begin
      if (sweep_start) begin
        recent_valid <= recent_load;
      end else begin
        recent_valid <= recent_valid | recent_load;
      end
      if (report) begin
        recent_next <= recent_next + RECENT_PTR_W'(1);
      end
    end
  end

  // Report queue
  assign pop = head_valid && prm_ready;
  assign head_open = pop || !head_valid;
  assign head_from_store = head_open && store_count != '0;
  assign head_from_report = head_open && store_count == '0 && report;
  assign head_load = head_from_store || head_from_report;
  assign store_push = report && !head_from_report;

  always_comb begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      store_load[entry] = store_push && store_write == STORE_PTR_W'(entry);
    end
  end

  kvc_clock_gate u_head_gate (
    .clk        (core_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_store ? store[store_read] : incoming;
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    kvc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (store_load[entry]),
      .test_enable(scan_en),
      .gated_clk  (store_clk[entry])
    );

    report_t entry_data;

    always_ff @(posedge store_clk[entry]) begin
      entry_data <= incoming;
    end

    assign store[entry] = entry_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_count <= '0;
      store_read <= '0;
      store_write <= '0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      store_count <= store_count + STORE_COUNT_W'(store_push) - STORE_COUNT_W'(head_from_store);
      if (head_from_store) begin
        store_read <= (store_read == STORE_PTR_W'(STORE_DEPTH - 1)) ? '0 : store_read + STORE_PTR_W'(1);
      end
      if (store_push) begin
        store_write <= (store_write == STORE_PTR_W'(STORE_DEPTH - 1)) ? '0 : store_write + STORE_PTR_W'(1);
      end
    end
  end

  assign prm_valid = head_valid;
  assign prm_key = head.key;
  assign prm_estimate = head.estimate;

  // Statistics
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_reports <= '0;
      stat_report_drops <= '0;
    end else begin
      if (report) begin
        stat_reports <= stat_reports + 32'd1;
      end
      if (drop) begin
        stat_report_drops <= stat_report_drops + 32'd1;
      end
    end
  end

endmodule
