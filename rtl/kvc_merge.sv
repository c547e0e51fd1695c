// Response merge. Every request leaves an in-flight record {slice, tag, op} that moves with the
// fixed pipeline latency, so in cycle 8 the record names the slice whose return register holds the
// result. The picked result is written into the response buffer in cycle 9, and a response credit
// goes back to the request intake whenever a response leaves the port.
module kvc_merge
  import kvc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 record_valid,
  input  logic [SLICE_W-1:0]   record_slice,
  input  logic [TAG_W-1:0]     record_tag,
  input  logic [OP_W-1:0]      record_op,

  input  logic [SLICES-1:0]    return_valid,
  input  logic [SLICES-1:0]    return_hit,
  input  logic [VALUE_W-1:0]   return_value [SLICES],
  input  logic [VERSION_W-1:0] return_version [SLICES],
  input  logic [LEN_W-1:0]     return_len [SLICES],

  output logic                 decide_valid,
  output logic [OP_W-1:0]      decide_op,
  output logic                 decide_hit,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [VALUE_W-1:0]   rsp_value,
  output logic [TAG_W-1:0]     rsp_tag,
  output logic                 rsp_hit,
  output logic [VERSION_W-1:0] rsp_version,
  output logic [LEN_W-1:0]     rsp_len,
  output logic                 rsp_credit_return,

  output logic [31:0]          stat_gets,
  output logic [31:0]          stat_get_hits,
  output logic [31:0]          stat_sets,
  output logic [31:0]          stat_sets_kept
);

  // Record loaded with the dispatch stage (cycle 2) and read in cycle 8
  localparam int RECORD_STAGES = 7;
  localparam int STORE_DEPTH = RSP_DEPTH - 1;
  localparam int STORE_PTR_W = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_W = $clog2(STORE_DEPTH + 1);

  typedef struct packed {
    logic [VALUE_W-1:0]   value;
    logic [TAG_W-1:0]     tag;
    logic                 hit;
    logic [VERSION_W-1:0] version;
    logic [LEN_W-1:0]     len;
  } response_t;

  logic [RECORD_STAGES-1:0] stage_valid;
  logic [SLICE_W-1:0]       stage_slice [RECORD_STAGES];
  logic [TAG_W-1:0]         stage_tag [RECORD_STAGES];
  logic [OP_W-1:0]          stage_op [RECORD_STAGES];

  logic [SLICE_W-1:0]       decide_slice;

  logic                     pick_valid;
  logic [OP_W-1:0]          pick_op;
  response_t                pick;
  logic [VALUE_W-1:0]       picked_value;
  logic [VERSION_W-1:0]     picked_version;
  logic [LEN_W-1:0]         picked_len;

  logic                     head_valid;
  logic [STORE_COUNT_W-1:0] store_count;
  logic [STORE_PTR_W-1:0]   store_read;
  logic [STORE_PTR_W-1:0]   store_write;
  logic                     pop;
  logic                     head_open;
  logic                     head_from_store;
  logic                     head_from_pick;
  logic                     head_load;
  logic                     store_push;
  logic                     head_clk;
  logic [STORE_DEPTH-1:0]   store_load;
  logic [STORE_DEPTH-1:0]   store_clk;
  response_t                head;
  response_t                store [STORE_DEPTH];

  // In-flight records
  always_ff @(posedge core_clk) begin
    stage_slice[0] <= record_slice;
    stage_tag[0] <= record_tag;
    stage_op[0] <= record_op;
    for (int stage = 1; stage < RECORD_STAGES; stage++) begin
      stage_slice[stage] <= stage_slice[stage-1];
      stage_tag[stage] <= stage_tag[stage-1];
      stage_op[stage] <= stage_op[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[RECORD_STAGES-2:0], record_valid};
    end
  end

  // Slice pick
  assign decide_valid = stage_valid[RECORD_STAGES-1];
  assign decide_slice = stage_slice[RECORD_STAGES-1];
  assign decide_op = stage_op[RECORD_STAGES-1];
  assign decide_hit = |(return_hit & return_valid);

  // Only the recorded slice returns in this cycle, so its own valid selects it. Each return
  // register's valid sits beside it, which keeps the record's select off the wide mux
  // (the placed top missed by 131 ps through the select's buffer tree across the band).
  always_comb begin
    picked_value = '0;
    picked_version = '0;
    picked_len = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      picked_value |= return_value[slice] & {VALUE_W{return_valid[slice]}};
      picked_version |= return_version[slice] & {VERSION_W{return_valid[slice]}};
      picked_len |= return_len[slice] & {LEN_W{return_valid[slice]}};
    end
  end

  always_ff @(posedge core_clk) begin
    pick_op <= decide_op;
    pick.tag <= stage_tag[RECORD_STAGES-1];
    pick.hit <= decide_hit;
    pick.value <= picked_value;
    pick.version <= picked_version;
    pick.len <= picked_len;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= decide_valid;
    end
  end

  // Response buffer: a head register that drives the port, and the remaining entries behind it
  assign pop = head_valid && rsp_ready;
  assign head_open = pop || !head_valid;
  assign head_from_store = head_open && store_count != '0;
  assign head_from_pick = head_open && store_count == '0 && pick_valid;
  assign head_load = head_from_store || head_from_pick;
  assign store_push = pick_valid && !head_from_pick;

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
    head <= head_from_store ? store[store_read] : pick;
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    kvc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (store_load[entry]),
      .test_enable(scan_en),
      .gated_clk  (store_clk[entry])
    );

    response_t entry_data;

    always_ff @(posedge store_clk[entry]) begin
      entry_data <= pick;
    end

    assign store[entry] = entry_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_count <= '0;
      store_read <= '0;
      store_write <= '0;
      rsp_credit_return <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      store_count <= store_count + STORE_COUNT_W'(store_push) - STORE_COUNT_W'(head_from_store);
      if (head_from_store) begin
        store_read <= (store_read == STORE_PTR_W'(STORE_DEPTH - 1)) ? '0 : store_read + STORE_PTR_W'(1);
      end
      if (store_push) begin
        store_write <= (store_write == STORE_PTR_W'(STORE_DEPTH - 1)) ? '0 : store_write + STORE_PTR_W'(1);
      end
      rsp_credit_return <= pop;
    end
  end

  assign rsp_valid = head_valid;
  assign rsp_value = head.value;
  assign rsp_tag = head.tag;
  assign rsp_hit = head.hit;
  assign rsp_version = head.version;
  assign rsp_len = head.len;

  // Statistics
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_gets <= '0;
      stat_get_hits <= '0;
      stat_sets <= '0;
      stat_sets_kept <= '0;
    end else if (pick_valid) begin
      if (pick_op[OP_SET_BIT]) begin
        stat_sets <= stat_sets + 32'd1;
        stat_sets_kept <= stat_sets_kept + 32'(pick.hit);
      end else begin
        stat_gets <= stat_gets + 32'd1;
        stat_get_hits <= stat_get_hits + 32'(pick.hit);
      end
    end
  end

  // Results return in request order, so no two slices answer in one cycle. The checks
  // judge only once a reset has been seen: a simulation may start every flip-flop at one,
  // the registered reset among them. The flag feeds the checks alone, so synthesis drops it.
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert ((return_valid & (return_valid - SLICES'(1))) == '0);
      assert (!decide_valid || return_valid[decide_slice]);
    end
  end

endmodule
