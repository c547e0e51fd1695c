// kvc_top in its specified surroundings, with the property that shows one mutant to be equivalent
module kvc_top_formal
  import kvc_pkg::*;
#(
  parameter int MUTANT = 23
) (
  input logic                 core_rst_n,
  input logic                 axil_aresetn,

  input logic                 req_valid,
  input logic [OP_W-1:0]      req_op,
  input logic [KEY_W-1:0]     req_key,
  input logic [VERSION_W-1:0] req_version,
  input logic                 req_way,
  input logic [LEN_W-1:0]     req_len,
  input logic [TAG_W-1:0]     req_tag,
  input logic [VALUE_W-1:0]   req_wdata,
  input logic                 rsp_ready,
  input logic                 prm_ready,

  input logic                 axil_awvalid,
  input logic [11:0]          axil_awaddr,
  input logic                 axil_wvalid,
  input logic [31:0]          axil_wdata,
  input logic [3:0]           axil_wstrb,
  input logic                 axil_bready,
  input logic                 axil_arvalid,
  input logic [11:0]          axil_araddr,
  input logic                 axil_rready
);

  logic core_clk;
  logic axil_aclk;

  formal_clocks u_clocks (
    .core_clk (core_clk),
    .axil_aclk(axil_aclk)
  );

  kvc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axil_aclk   (axil_aclk),
    .axil_aresetn(axil_aresetn),
    .req_valid   (req_valid),
    .req_ready   (),
    .req_op      (req_op),
    .req_key     (req_key),
    .req_version (req_version),
    .req_way     (req_way),
    .req_len     (req_len),
    .req_tag     (req_tag),
    .req_wdata   (req_wdata),
    .rsp_valid   (),
    .rsp_ready   (rsp_ready),
    .rsp_value   (),
    .rsp_tag     (),
    .rsp_hit     (),
    .rsp_version (),
    .rsp_len     (),
    .prm_valid   (),
    .prm_ready   (prm_ready),
    .prm_key     (),
    .prm_estimate(),
    .axil_awvalid(axil_awvalid),
    .axil_awready(),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (),
    .axil_bready (axil_bready),
    .axil_bresp  (),
    .axil_arvalid(axil_arvalid),
    .axil_arready(),
    .axil_araddr (axil_araddr),
    .axil_rvalid (),
    .axil_rready (axil_rready),
    .axil_rdata  (),
    .axil_rresp  (),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // Reset pulses of the specified minimum length. The core count starts saturated because the
  // reset registers start at zero, as after a long reset.
  logic [2:0] core_low_edges = 3'd4;
  logic [1:0] axil_low_edges = '0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      core_low_edges <= '0;
    end else if (core_low_edges != 3'd4) begin
      core_low_edges <= core_low_edges + 3'd1;
    end
  end

  always_ff @(posedge axil_aclk) begin
    if (axil_aresetn) begin
      axil_low_edges <= '0;
    end else if (axil_low_edges != 2'd2) begin
      axil_low_edges <= axil_low_edges + 2'd1;
    end
  end

  formal_assume u_reset_lengths (
    .holds((core_low_edges == 3'd0 || core_low_edges == 3'd4 || !core_rst_n)
           && (axil_low_edges != 2'd1 || !axil_aresetn))
  );

  // Mutant 23: the counter-read index is reloaded in every state of the sketch's handshake
  if (MUTANT == 23) begin : g_mutant23
    logic       busy;
    logic [2:0] index_bank;
    logic [6:0] index_word;
    logic [1:0] index_lane;

    assign busy = dut.u_sketch.counter_state != dut.u_sketch.COUNTER_IDLE;
    assign index_bank = {dut.counter_index[11:10], dut.counter_index[0]};
    assign index_word = dut.counter_index[7:1];
    assign index_lane = dut.counter_index[9:8];

    formal_assert u_index_held (
      .holds(!busy || (dut.u_sketch.counter_bank == index_bank && dut.u_sketch.counter_word == index_word
                       && dut.u_sketch.counter_lane == index_lane))
    );
  end

  // Mutant 25 needs a free write-buffer slot for every SET that reaches S0 of u_slice_ne, which the
  // credit loop provides. The slice's own proof takes this as its assumption.
  if (MUTANT == 25) begin : g_mutant25
    function automatic logic [3:0] count(input logic [WB_DEPTH-1:0] bits);
      count = '0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        count += 4'(bits[i]);
      end
    endfunction

    function automatic logic at_most_one(input logic [WB_DEPTH-1:0] bits);
      return (bits & (bits - 1'b1)) == '0;
    endfunction

    // Port samples of core_rst_n, newest in bit 0
    logic [7:0] history = '0;
    logic       runs_hold;

    always_ff @(posedge core_clk) begin
      history <= {history[6:0], core_rst_n};
    end

    always_comb begin
      runs_hold = 1'b1;
      for (int newer = 0; newer < 7; newer++) begin
        for (int length = 1; length <= 3; length++) begin
          if (newer + length + 1 <= 7 && history[newer] && history[newer + length + 1]
              && ((history >> (newer + 1)) & ((8'd1 << length) - 8'd1)) == '0) begin
            runs_hold = 1'b0;
          end
        end
      end
    end

    // Credits of slice 1, from the top's counter to the initial credits the slice still owes
    logic [3:0]          credits;
    logic                dispatched_set;
    logic                s0_is_set;
    logic                s1_is_set;
    logic                s2_is_set;
    logic [WB_DEPTH-1:0] occupied;
    logic [WB_DEPTH-1:0] kept;
    logic [WB_DEPTH-1:0] drained;
    logic [WB_DEPTH-1:0] candidate;
    logic [WB_DEPTH-1:0] eligible;
    logic [WB_DEPTH-1:0] undecided;
    logic [5:0]          total;
    logic                top_idle;
    logic                slice_quiet;
    logic [WB_DEPTH-1:0] order_holds;

    assign credits = dut.u_req_in.wb_credit[1];
    assign dispatched_set = dut.dispatch_valid[1] && dut.dispatch_op[OP_SET_BIT];
    assign s0_is_set = dut.u_slice_ne.s0_valid && dut.u_slice_ne.s0_write;
    assign s1_is_set = dut.u_slice_ne.s1_valid && dut.u_slice_ne.s1_write;
    assign s2_is_set = dut.u_slice_ne.s2_valid && dut.u_slice_ne.s2_write;
    assign occupied = dut.u_slice_ne.u_wbuf.occupied;
    assign kept = dut.u_slice_ne.u_wbuf.kept;
    assign drained = dut.u_slice_ne.u_wbuf.drained;
    assign candidate = dut.u_slice_ne.u_wbuf.candidate;
    assign eligible = occupied & kept & ~drained;
    assign undecided = (dut.u_slice_ne.u_wbuf.slot_s1 & {WB_DEPTH{s1_is_set}})
                       | (dut.u_slice_ne.u_wbuf.slot_s2 & {WB_DEPTH{s2_is_set}});

    assign total = 6'(credits) + 6'(dispatched_set) + 6'(s0_is_set) + 6'(count(occupied & ~drained))
                   + 6'(dut.u_slice_ne.wb_release) + 6'(dut.return_release[1]) + 6'(dut.u_slice_ne.credits_owed);

    assign top_idle = credits == '0 && !dut.u_req_in.wb_credit_nonzero[1] && dut.return_release[1] == '0
                      && dut.dispatch_valid == '0 && !dut.u_req_in.head_valid && !dut.u_req_in.spill_valid
                      && !dut.u_req_in.req_ready && !dut.u_req_in.init_done;
    assign slice_quiet = !dut.u_slice_ne.s0_valid && !dut.u_slice_ne.s1_valid && !dut.u_slice_ne.s2_valid
                         && occupied == '0 && candidate == '0;

    for (genvar i = 0; i < WB_DEPTH; i++) begin : g_order
      logic [WB_DEPTH-1:0] pair_holds;
      for (genvar j = 0; j < WB_DEPTH; j++) begin : g_pair
        if (j == i) begin : g_self
          assign pair_holds[j] = !dut.u_slice_ne.u_wbuf.older[i][i];
        end else begin : g_other
          assign pair_holds[j] = !(occupied[i] && occupied[j])
                                 || (dut.u_slice_ne.u_wbuf.older[i][j] != dut.u_slice_ne.u_wbuf.older[j][i]);
        end
      end
      assign order_holds[i] = pair_holds == '1;
    end

    // Invariants. The top's reset register holds the last two port samples and the slice's the two
    // before them, so a zero in history[2] to history[4] means a reset edge of the top or the slice.
    logic [2:0]  low_edges;
    logic [21:0] loop_holds;

    assign low_edges = history[0] ? 3'd0 : history[1] ? 3'd1 : history[2] ? 3'd2 : history[3] ? 3'd3 : 3'd4;

    assign loop_holds = {
      core_low_edges == low_edges,
      dut.u_core_reset.stage == {history[1], history[0]},
      dut.u_slice_ne.u_reset_pipe.stage == {history[3], history[2]},
      runs_hold,
      total <= 6'd8,
      history[2] || top_idle,
      history[3] || top_idle,
      history[4] || slice_quiet && dut.u_slice_ne.wb_release == '0,
      dut.u_req_in.wb_credit_nonzero[1] == (credits != '0),
      !dut.u_req_in.init_done || (!dut.u_slice_ne.clearing && dut.u_slice_ne.credits_owed == '0),
      !(dut.u_req_in.head_valid || dut.u_req_in.spill_valid || dut.u_req_in.req_ready || dut.dispatch_valid != '0)
        || dut.u_req_in.init_done,
      !dut.u_slice_ne.clearing || dut.u_slice_ne.credits_owed == 4'd8 && dut.u_slice_ne.wb_release == '0,
      !(dut.u_slice_ne.clearing || dut.u_slice_ne.credits_owed != '0) || slice_quiet,
      (kept & ~occupied) == '0 && (drained & ~kept) == '0,
      (occupied & ~kept) == undecided,
      at_most_one(dut.u_slice_ne.u_wbuf.slot_s1) && at_most_one(dut.u_slice_ne.u_wbuf.slot_s2)
        && (!s1_is_set || dut.u_slice_ne.u_wbuf.slot_s1 != '0) && (!s2_is_set || dut.u_slice_ne.u_wbuf.slot_s2 != '0),
      !(s1_is_set && s2_is_set) || (dut.u_slice_ne.u_wbuf.slot_s1 & dut.u_slice_ne.u_wbuf.slot_s2) == '0,
      (candidate & ~eligible) == '0 && at_most_one(candidate),
      dut.u_slice_ne.u_wbuf.candidate_valid == (candidate != '0),
      at_most_one(drained),
      drained == '0 || dut.u_slice_ne.wb_release != '0,
      order_holds == '1
    };

    formal_assert u_credit_loop (
      .holds(loop_holds == '1)
    );

    formal_assert u_slot_free (
      .holds(!s0_is_set || occupied != '1)
    );
  end

endmodule
