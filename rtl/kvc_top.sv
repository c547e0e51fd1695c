// Top level of the key-value cache: request intake and hash on the west side, the dispatch and
// return registers in the band between the slice rows, the sketch, and the merge and promotion
// queues on the east side. Every slice sees the same latency, so results come back in request order.
module kvc_top
  import kvc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       axil_aclk,
  input  logic                       axil_aresetn,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [OP_W-1:0]            req_op,
  input  logic [KEY_W-1:0]           req_key,
  input  logic [VERSION_W-1:0]       req_version,
  input  logic                       req_way,
  input  logic [LEN_W-1:0]           req_len,
  input  logic [TAG_W-1:0]           req_tag,
  input  logic [VALUE_W-1:0]         req_wdata,

  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [VALUE_W-1:0]         rsp_value,
  output logic [TAG_W-1:0]           rsp_tag,
  output logic                       rsp_hit,
  output logic [VERSION_W-1:0]       rsp_version,
  output logic [LEN_W-1:0]           rsp_len,

  output logic                       prm_valid,
  input  logic                       prm_ready,
  output logic [KEY_W-1:0]           prm_key,
  output logic [COUNTER_W-1:0]       prm_estimate,

  input  logic                       axil_awvalid,
  output logic                       axil_awready,
  input  logic [11:0]                axil_awaddr,
  input  logic                       axil_wvalid,
  output logic                       axil_wready,
  input  logic [31:0]                axil_wdata,
  input  logic [3:0]                 axil_wstrb,
  output logic                       axil_bvalid,
  input  logic                       axil_bready,
  output logic [1:0]                 axil_bresp,
  input  logic                       axil_arvalid,
  output logic                       axil_arready,
  input  logic [11:0]                axil_araddr,
  output logic                       axil_rvalid,
  input  logic                       axil_rready,
  output logic [31:0]                axil_rdata,
  output logic [1:0]                 axil_rresp,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Cycles from the sketch estimate (cycle 5) and the dispatch key (cycle 2) to the decision in cycle 8
  localparam int ESTIMATE_STAGES = 3;
  localparam int KEY_STAGES = 6;
  localparam int SLICE_SCAN_BITS = SLICES * SLICE_SCAN_CHAINS;

  logic core_reset_n;
  logic axil_reset_n;
  logic core_live;
  logic axil_live;
  logic req_ready_unit;
  logic rsp_valid_unit;
  logic prm_valid_unit;

  // Intake
  logic                   dispatch;
  logic [OP_W-1:0]        head_op;
  logic [KEY_W-1:0]       head_key;
  logic [VERSION_W-1:0]   head_version;
  logic                   head_way;
  logic [LEN_W-1:0]       head_len;
  logic [TAG_W-1:0]       head_tag;
  logic [VALUE_W-1:0]     head_wdata;
  logic [SLICE_W-1:0]     head_slice;
  logic [SET_W-1:0]       head_set;
  logic [ROW_INDEX_W-1:0] head_row_index [ROWS];
  logic                   init_done;

  // Dispatch register
  logic                   dispatch_clk;
  logic                   dispatch_wdata_clk;
  logic [SLICES-1:0]      dispatch_valid;
  logic                   dispatch_counted;
  logic [OP_W-1:0]        dispatch_op;
  logic [KEY_W-1:0]       dispatch_key;
  logic [VERSION_W-1:0]   dispatch_version;
  logic                   dispatch_way;
  logic [LEN_W-1:0]       dispatch_len;
  logic [SET_W-1:0]       dispatch_set;
  logic [VALUE_W-1:0]     dispatch_wdata;
  logic [ROW_INDEX_W-1:0] dispatch_row_index [ROWS];

  // Slice outputs
  logic [SLICES-1:0]      slice_valid;
  logic [SLICES-1:0]      slice_hit;
  logic [VALUE_W-1:0]     slice_value [SLICES];
  logic [VERSION_W-1:0]   slice_version [SLICES];
  logic [LEN_W-1:0]       slice_len [SLICES];
  logic [1:0]             slice_release [SLICES];
  logic [SLICES-1:0]      slice_urgent;

  // Return register
  logic [SLICES-1:0]      return_clk;
  logic [SLICES-1:0]      return_valid;
  logic [SLICES-1:0]      return_hit;
  logic [VALUE_W-1:0]     return_value [SLICES];
  logic [VERSION_W-1:0]   return_version [SLICES];
  logic [LEN_W-1:0]       return_len [SLICES];
  logic [1:0]             return_release [SLICES];
  logic [SLICES-1:0]      return_urgent;

  // Sketch and promotion
  logic [15:0]            promote_threshold;
  logic [23:0]            aging_interval;
  logic                   counter_request;
  logic [11:0]            counter_index;
  logic                   counter_ack;
  logic [COUNTER_W-1:0]   counter_value;
  logic [COUNTER_W-1:0]   estimate;
  logic                   sketch_bubble;
  logic                   sweep_start;
  logic                   sweep_active;
  logic                   sketch_clear_done;
  logic [COUNTER_W-1:0]   estimate_stage [ESTIMATE_STAGES];
  logic [KEY_W-1:0]       key_stage [KEY_STAGES];
  logic                   decide_valid;
  logic [OP_W-1:0]        decide_op;
  logic                   decide_hit;
  logic                   rsp_credit_return;

  // Statistics
  logic [31:0]            stat_requests;
  logic [31:0]            stat_gets;
  logic [31:0]            stat_get_hits;
  logic [31:0]            stat_sets;
  logic [31:0]            stat_sets_kept;
  logic [31:0]            stat_reports;
  logic [31:0]            stat_report_drops;
  logic [31:0]            stat_stall_cycles;

  // Resets, registered at the port and then pipelined
  kvc_reset_pipe #(
    .STAGES(2)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_n),
    .live     (core_live)
  );

  kvc_reset_pipe #(
    .STAGES(2)
  ) u_axil_reset (
    .clk      (axil_aclk),
    .rst_n_in (axil_aresetn),
    .rst_n_out(axil_reset_n),
    .live     (axil_live)
  );

  // Stream handshakes fall with the first reset register at the port, because the reset reaches
  // the units two cycles later and a transfer taken in between would be lost.
  assign req_ready = req_ready_unit && core_live;
  assign rsp_valid = rsp_valid_unit && core_live;
  assign prm_valid = prm_valid_unit && core_live;

  // Intake and hash
  kvc_req_in u_req_in (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready_unit),
    .req_op           (req_op),
    .req_key          (req_key),
    .req_version      (req_version),
    .req_way          (req_way),
    .req_len          (req_len),
    .req_tag          (req_tag),
    .req_wdata        (req_wdata),
    .wb_release       (return_release),
    .wb_urgent        (return_urgent),
    .sketch_bubble    (sketch_bubble),
    .sketch_clear_done(sketch_clear_done),
    .rsp_credit_return(rsp_credit_return),
    .dispatch         (dispatch),
    .head_op          (head_op),
    .head_key         (head_key),
    .head_version     (head_version),
    .head_way         (head_way),
    .head_len         (head_len),
    .head_tag         (head_tag),
    .head_wdata       (head_wdata),
    .head_slice       (head_slice),
    .head_set         (head_set),
    .head_row_index   (head_row_index),
    .init_done        (init_done),
    .stat_requests    (stat_requests),
    .stat_stall_cycles(stat_stall_cycles)
  );

  // Dispatch register, one copy for the four slices and the sketch
  kvc_clock_gate u_dispatch_gate (
    .clk        (core_clk),
    .enable     (dispatch),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  kvc_clock_gate u_dispatch_wdata_gate (
    .clk        (core_clk),
    .enable     (dispatch && head_op[OP_SET_BIT]),
    .test_enable(scan_en),
    .gated_clk  (dispatch_wdata_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_op <= head_op;
    dispatch_key <= head_key;
    dispatch_version <= head_version;
    dispatch_way <= head_way;
    dispatch_len <= head_len;
    dispatch_set <= head_set;
    dispatch_row_index <= head_row_index;
  end

  always_ff @(posedge dispatch_wdata_clk) begin
    dispatch_wdata <= head_wdata;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dispatch_valid <= '0;
      dispatch_counted <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        dispatch_valid[slice] <= dispatch && head_slice == SLICE_W'(slice);
      end
      dispatch_counted <= dispatch && !head_op[OP_NOCOUNT_BIT];
    end
  end

  // Slices
  kvc_slice u_slice_nw (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (dispatch_valid[0]),
    .sreq_op     (dispatch_op),
    .sreq_key    (dispatch_key),
    .sreq_version(dispatch_version),
    .sreq_way    (dispatch_way),
    .sreq_len    (dispatch_len),
    .sreq_set    (dispatch_set),
    .sreq_wdata  (dispatch_wdata),
    .sres_valid  (slice_valid[0]),
    .sres_hit    (slice_hit[0]),
    .sres_value  (slice_value[0]),
    .sres_version(slice_version[0]),
    .sres_len    (slice_len[0]),
    .wb_release  (slice_release[0]),
    .wb_urgent   (slice_urgent[0])
  );

  kvc_slice u_slice_ne (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (dispatch_valid[1]),
    .sreq_op     (dispatch_op),
    .sreq_key    (dispatch_key),
    .sreq_version(dispatch_version),
    .sreq_way    (dispatch_way),
    .sreq_len    (dispatch_len),
    .sreq_set    (dispatch_set),
    .sreq_wdata  (dispatch_wdata),
    .sres_valid  (slice_valid[1]),
    .sres_hit    (slice_hit[1]),
    .sres_value  (slice_value[1]),
    .sres_version(slice_version[1]),
    .sres_len    (slice_len[1]),
    .wb_release  (slice_release[1]),
    .wb_urgent   (slice_urgent[1])
  );

  kvc_slice u_slice_sw (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (dispatch_valid[2]),
    .sreq_op     (dispatch_op),
    .sreq_key    (dispatch_key),
    .sreq_version(dispatch_version),
    .sreq_way    (dispatch_way),
    .sreq_len    (dispatch_len),
    .sreq_set    (dispatch_set),
    .sreq_wdata  (dispatch_wdata),
    .sres_valid  (slice_valid[2]),
    .sres_hit    (slice_hit[2]),
    .sres_value  (slice_value[2]),
    .sres_version(slice_version[2]),
    .sres_len    (slice_len[2]),
    .wb_release  (slice_release[2]),
    .wb_urgent   (slice_urgent[2])
  );

  kvc_slice u_slice_se (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (dispatch_valid[3]),
    .sreq_op     (dispatch_op),
    .sreq_key    (dispatch_key),
    .sreq_version(dispatch_version),
    .sreq_way    (dispatch_way),
    .sreq_len    (dispatch_len),
    .sreq_set    (dispatch_set),
    .sreq_wdata  (dispatch_wdata),
    .sres_valid  (slice_valid[3]),
    .sres_hit    (slice_hit[3]),
    .sres_value  (slice_value[3]),
    .sres_version(slice_version[3]),
    .sres_len    (slice_len[3]),
    .wb_release  (slice_release[3]),
    .wb_urgent   (slice_urgent[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:SLICE_SCAN_BITS] = '0;

  // Return register
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_return
    kvc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (slice_valid[slice]),
      .test_enable(scan_en),
      .gated_clk  (return_clk[slice])
    );

    logic                 hit;
    logic [VALUE_W-1:0]   value;
    logic [VERSION_W-1:0] version;
    logic [LEN_W-1:0]     len;

    always_ff @(posedge return_clk[slice]) begin
      hit <= slice_hit[slice];
      value <= slice_value[slice];
      version <= slice_version[slice];
      len <= slice_len[slice];
    end

    assign return_hit[slice] = hit;
    assign return_value[slice] = value;
    assign return_version[slice] = version;
    assign return_len[slice] = len;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      return_valid <= '0;
      return_urgent <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        return_release[slice] <= '0;
      end
    end else begin
      return_valid <= slice_valid;
      return_urgent <= slice_urgent;
      return_release <= slice_release;
    end
  end

  // Sketch
  kvc_sketch u_sketch (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .request_valid    (dispatch_counted),
    .request_row_index(dispatch_row_index),
    .aging_interval   (aging_interval),
    .counter_request  (counter_request),
    .counter_index    (counter_index),
    .counter_ack      (counter_ack),
    .counter_value    (counter_value),
    .estimate         (estimate),
    .bubble_request   (sketch_bubble),
    .sweep_start      (sweep_start),
    .sweep_active     (sweep_active),
    .clear_done       (sketch_clear_done)
  );

  // Key and estimate carried to the promotion decision
  always_ff @(posedge core_clk) begin
    key_stage[0] <= dispatch_key;
    for (int stage = 1; stage < KEY_STAGES; stage++) begin
      key_stage[stage] <= key_stage[stage-1];
    end
    estimate_stage[0] <= estimate;
    for (int stage = 1; stage < ESTIMATE_STAGES; stage++) begin
      estimate_stage[stage] <= estimate_stage[stage-1];
    end
  end

  // Merge and response buffer
  kvc_merge u_merge (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .record_valid     (dispatch),
    .record_slice     (head_slice),
    .record_tag       (head_tag),
    .record_op        (head_op),
    .return_valid     (return_valid),
    .return_hit       (return_hit),
    .return_value     (return_value),
    .return_version   (return_version),
    .return_len       (return_len),
    .decide_valid     (decide_valid),
    .decide_op        (decide_op),
    .decide_hit       (decide_hit),
    .rsp_valid        (rsp_valid_unit),
    .rsp_ready        (rsp_ready),
    .rsp_value        (rsp_value),
    .rsp_tag          (rsp_tag),
    .rsp_hit          (rsp_hit),
    .rsp_version      (rsp_version),
    .rsp_len          (rsp_len),
    .rsp_credit_return(rsp_credit_return),
    .stat_gets        (stat_gets),
    .stat_get_hits    (stat_get_hits),
    .stat_sets        (stat_sets),
    .stat_sets_kept   (stat_sets_kept)
  );

  // Promotion reports
  kvc_promote u_promote (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .decide_valid     (decide_valid),
    .decide_op        (decide_op),
    .decide_hit       (decide_hit),
    .decide_key       (key_stage[KEY_STAGES-1]),
    .decide_estimate  (estimate_stage[ESTIMATE_STAGES-1]),
    .threshold        (promote_threshold),
    .sweep_start      (sweep_start),
    .prm_valid        (prm_valid_unit),
    .prm_ready        (prm_ready),
    .prm_key          (prm_key),
    .prm_estimate     (prm_estimate),
    .stat_reports     (stat_reports),
    .stat_report_drops(stat_report_drops)
  );

  // Register block
  kvc_axil u_axil (
    .axil_aclk        (axil_aclk),
    .rst_n            (axil_reset_n),
    .port_live        (axil_live),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .promote_threshold(promote_threshold),
    .aging_interval   (aging_interval),
    .counter_request  (counter_request),
    .counter_index    (counter_index),
    .counter_ack      (counter_ack),
    .counter_value    (counter_value),
    .init_done        (init_done),
    .sweep_active     (sweep_active),
    .stat_requests    (stat_requests),
    .stat_gets        (stat_gets),
    .stat_get_hits    (stat_get_hits),
    .stat_sets        (stat_sets),
    .stat_sets_kept   (stat_sets_kept),
    .stat_reports     (stat_reports),
    .stat_report_drops(stat_report_drops),
    .stat_stall_cycles(stat_stall_cycles)
  );

endmodule
