// Request intake: a two-entry skid buffer in front of the dispatch stage.
// The head request moves on when its slice has a write-buffer credit (SETs only) and a response
// credit is free, and stays put for one cycle whenever a slice or the sketch asks for a bubble.
// req_ready is a register and stays low until every slice has returned all its credits after
// reset and the sketch has cleared its counters.
module kvc_req_in
  import kvc_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [OP_W-1:0]          req_op,
  input  logic [KEY_W-1:0]         req_key,
  input  logic [VERSION_W-1:0]     req_version,
  input  logic                     req_way,
  input  logic [LEN_W-1:0]         req_len,
  input  logic [TAG_W-1:0]         req_tag,
  input  logic [VALUE_W-1:0]       req_wdata,

  input  logic [1:0]               wb_release [SLICES],
  input  logic [SLICES-1:0]        wb_urgent,
  input  logic                     sketch_bubble,
  input  logic                     sketch_clear_done,
  input  logic                     rsp_credit_return,

  output logic                     dispatch,
  output logic [OP_W-1:0]          head_op,
  output logic [KEY_W-1:0]         head_key,
  output logic [VERSION_W-1:0]     head_version,
  output logic                     head_way,
  output logic [LEN_W-1:0]         head_len,
  output logic [TAG_W-1:0]         head_tag,
  output logic [VALUE_W-1:0]       head_wdata,
  output logic [SLICE_W-1:0]       head_slice,
  output logic [SET_W-1:0]         head_set,
  output logic [ROW_INDEX_W-1:0]   head_row_index [ROWS],

  output logic                     init_done,
  output logic [31:0]              stat_requests,
  output logic [31:0]              stat_stall_cycles
);

  localparam int RSP_COUNT_W = $clog2(RSP_DEPTH + 1);

  typedef struct packed {
    logic [OP_W-1:0]                 op;
    logic [KEY_W-1:0]                key;
    logic [VERSION_W-1:0]            version;
    logic                            way;
    logic [LEN_W-1:0]                len;
    logic [TAG_W-1:0]                tag;
    logic [VALUE_W-1:0]              wdata;
    logic [SLICE_W-1:0]              slice;
    logic [SET_W-1:0]                set;
  } request_t;

  logic [SLICE_W-1:0]     port_slice;
  logic [SET_W-1:0]       port_set;
  request_t               port_request;

  request_t head;
  request_t spill;
  logic     head_valid;
  logic     spill_valid;

  logic                   accept;
  logic                   head_is_set;
  logic                   slice_credit;
  logic                   rsp_credit;
  logic                   bubble;
  logic                   head_load;
  logic                   head_from_spill;
  logic                   spill_load;
  logic                   head_valid_next;
  logic                   spill_valid_next;
  logic                   head_clk;
  logic                   spill_clk;

  logic [WB_COUNT_W-1:0]  wb_credit [SLICES];
  logic [WB_COUNT_W-1:0]  wb_credit_next [SLICES];
  logic [SLICES-1:0]      wb_credit_take;
  logic [SLICES-1:0]      wb_credit_full;
  logic [SLICES-1:0]      wb_credit_nonzero;
  logic [RSP_COUNT_W-1:0] rsp_credits;

  // The select is hashed at the port, so that it is ready for the credit check. The row
  // indices are first used in cycle 2, so they are hashed from the head key, away from the
  // crowded port strip. Synthesis keeps the hierarchy, where an unused output keeps its
  // logic, so each copy builds only the half it drives.
  kvc_hash #(.HASH_ROWS(1'b0)) u_hash (
    .key      (req_key),
    .row_index(),
    .slice    (port_slice),
    .set      (port_set)
  );

  kvc_hash #(.HASH_SELECT(1'b0)) u_row_hash (
    .key      (head.key),
    .row_index(head_row_index),
    .slice    (),
    .set      ()
  );

  always_comb begin
    port_request.op = req_op;
    port_request.key = req_key;
    port_request.version = req_version;
    port_request.way = req_way;
    port_request.len = req_len;
    port_request.tag = req_tag;
    port_request.wdata = req_wdata;
    port_request.slice = port_slice;
    port_request.set = port_set;
  end

  // Move decision
  assign accept = req_valid && req_ready;
  assign head_is_set = head.op[OP_SET_BIT];
  assign slice_credit = wb_credit_nonzero[head.slice];
  assign rsp_credit = rsp_credits != '0;
  assign bubble = (wb_urgent != '0) || sketch_bubble;
  assign dispatch = head_valid && (!head_is_set || slice_credit) && rsp_credit && !bubble;

  // Skid buffer
  assign head_load = dispatch || !head_valid;
  assign head_from_spill = spill_valid;
  assign spill_load = accept && !(head_load && !spill_valid);
  assign head_valid_next = head_load ? (spill_valid || accept) : 1'b1;
  assign spill_valid_next = head_load ? (spill_valid && accept) : (spill_valid || accept);

  kvc_clock_gate u_head_gate (
    .clk        (core_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  kvc_clock_gate u_spill_gate (
    .clk        (core_clk),
    .enable     (spill_load),
    .test_enable(scan_en),
    .gated_clk  (spill_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_spill ? spill : port_request;
  end

  always_ff @(posedge spill_clk) begin
    spill <= port_request;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spill_valid <= spill_valid_next;
      req_ready <= init_done && !(head_valid_next && spill_valid_next);
    end
  end

  assign head_op = head.op;
  assign head_key = head.key;
  assign head_version = head.version;
  assign head_way = head.way;
  assign head_len = head.len;
  assign head_tag = head.tag;
  assign head_wdata = head.wdata;
  assign head_slice = head.slice;
  assign head_set = head.set;

  // Write-buffer credits, zero after reset until the slices hand them over
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      wb_credit_take[slice] = dispatch && head_is_set && head.slice == SLICE_W'(slice);
      wb_credit_next[slice] = wb_credit[slice] + WB_COUNT_W'(wb_release[slice]) - WB_COUNT_W'(wb_credit_take[slice]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        wb_credit[slice] <= '0;
        wb_credit_nonzero[slice] <= 1'b0;
      end else begin
        wb_credit[slice] <= wb_credit_next[slice];
        wb_credit_nonzero[slice] <= wb_credit_next[slice] != '0;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      wb_credit_full[slice] = wb_credit[slice] == WB_COUNT_W'(WB_DEPTH);
    end
  end

  // Response credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_credits <= RSP_COUNT_W'(RSP_DEPTH);
    end else begin
      rsp_credits <= rsp_credits + RSP_COUNT_W'(rsp_credit_return) - RSP_COUNT_W'(dispatch);
    end
  end

  // Initialization done once every credit is home and the sketch is clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if ((wb_credit_full == '1) && sketch_clear_done) begin
      init_done <= 1'b1;
    end
  end

  // Statistics
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_requests <= '0;
      stat_stall_cycles <= '0;
    end else begin
      if (accept) begin
        stat_requests <= stat_requests + 32'd1;
      end
      if (req_valid && !req_ready) begin
        stat_stall_cycles <= stat_stall_cycles + 32'd1;
      end
    end
  end

endmodule
