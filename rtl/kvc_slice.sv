// One quarter of the cache, 256 sets of two ways
//
// A request passes S0 (write-buffer match, SRAM access), S1 (SRAM outputs
// captured), S2 (key and version compares against the SRAM view with the write
// buffer overlaid) and S3 (way select into the result register). SETs wait in
// the write buffer and drain into the SRAMs in edges that no read needs. After
// reset we clear every metadata word and then hand the top its write-buffer credits.
module kvc_slice
  import kvc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         sreq_valid,
  input  logic [OP_W-1:0]              sreq_op,
  input  logic [KEY_W-1:0]             sreq_key,
  input  logic [VERSION_W-1:0]         sreq_version,
  input  logic                         sreq_way,
  input  logic [LEN_W-1:0]             sreq_len,
  input  logic [SET_W-1:0]             sreq_set,
  input  logic [VALUE_W-1:0]           sreq_wdata,

  output logic                         sres_valid,
  output logic                         sres_hit,
  output logic [VALUE_W-1:0]           sres_value,
  output logic [VERSION_W-1:0]         sres_version,
  output logic [LEN_W-1:0]             sres_len,

  output logic [1:0]                   wb_release,
  output logic                         wb_urgent
);

  localparam int HALF_W = VALUE_W / 2;

  logic rst_n;
  logic [2:0] cycles_run = '0;
  logic checks_on = 1'b0;

  // Metadata clear and initial credits
  logic                  clearing;
  logic [SET_W-1:0]      clear_set;
  logic [WB_COUNT_W-1:0] credits_owed;
  logic [1:0]            initial_credits;

  // S0
  logic                 s0_valid;
  logic                 s0_write;
  logic [KEY_W-1:0]     s0_key;
  logic [VERSION_W-1:0] s0_version;
  logic                 s0_way;
  logic [LEN_W-1:0]     s0_len;
  logic [SET_W-1:0]     s0_set;
  logic [VALUE_W-1:0]   s0_wdata;
  logic                 s0_pending;
  logic                 s0_read;

  // Drain from the write buffer
  logic                 drain;
  logic                 drain_way;
  logic                 drain_clear_other;
  logic [SET_W-1:0]     drain_set;
  logic [KEY_W-1:0]     drain_key;
  logic [VERSION_W-1:0] drain_version;
  logic [LEN_W-1:0]     drain_len;
  logic [VALUE_W-1:0]   drain_value;

  // SRAM ports
  logic [SET_W-1:0]     spare_set;
  logic [SET_W-1:0]     sram_set;
  logic [1:0]           data_enable;
  logic [1:0]           data_write;
  logic [1:0]           meta_enable;
  logic [1:0]           meta_write;
  logic [META_W-1:0]    meta_word;
  logic [1:0][META_W-1:0] meta_data;
  logic [1:0][KEY_W-1:0]  key_read;
  logic [1:0][HALF_W-1:0] value_low_read;
  logic [1:0][HALF_W-1:0] value_high_read;
  logic [1:0][META_W-1:0] meta_read;

  // S1
  logic                 s1_valid;
  logic                 s1_read;
  logic                 s1_write;
  logic                 s1_lookup;
  logic [KEY_W-1:0]     s1_key;
  logic [VERSION_W-1:0] s1_version;
  logic                 s1_way;
  logic [LEN_W-1:0]     s1_len;
  logic [SET_W-1:0]     s1_set;
  logic                 key_capture_clk;
  logic                 value_low_capture_clk;
  logic                 value_high_capture_clk;
  logic                 meta_capture_clk;

  // S2
  logic                      s2_valid;
  logic                      s2_write;
  logic                      s2_lookup;
  logic [KEY_W-1:0]          s2_key;
  logic [VERSION_W-1:0]      s2_version;
  logic                      s2_way;
  logic [LEN_W-1:0]          s2_len;
  logic [1:0][KEY_W-1:0]     stored_key;
  logic [1:0]                stored_valid;
  logic [1:0][VERSION_W-1:0] stored_version;
  logic [1:0][LEN_W-1:0]     stored_len;
  logic [1:0][HALF_W-1:0]    stored_value_low;
  logic [1:0][HALF_W-1:0]    stored_value_high;
  logic                      decide_write;
  logic                      decide_lookup;
  logic [1:0]                writer;
  logic [1:0]                writer_key_equal;
  logic [1:0]                writer_newer;
  logic [1:0][VERSION_W-1:0] writer_version;
  logic [1:0][LEN_W-1:0]     writer_len;
  logic [1:0]                clearer;
  logic                      keep;
  logic                      clear_other;
  logic [1:0]                held;
  logic [1:0]                hit;
  logic [VERSION_W-1:0]      result_version;
  logic [LEN_W-1:0]          result_len;
  logic                      value_stage_enable;
  logic                      value_stage_clk;

  // S3
  logic                      s3_valid;
  logic                      s3_hit;
  logic [VERSION_W-1:0]      s3_version;
  logic [LEN_W-1:0]          s3_len;
  logic [1:0]                s3_select;
  logic [1:0][VALUE_W-1:0]   s3_value;

  assign scan_out = '0;

  kvc_reset_pipe #(
    .STAGES(2)
  ) u_reset_pipe (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(rst_n),
    .live     ()
  );

  // Metadata clear, one set per cycle, then the write-buffer credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      credits_owed <= WB_COUNT_W'(WB_DEPTH);
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == '1) begin
        clearing <= 1'b0;
      end
    end else begin
      credits_owed <= credits_owed - {{(WB_COUNT_W - 2){1'b0}}, initial_credits};
    end
  end

  always_comb begin
    initial_credits = 2'd0;
    if (!clearing) begin
      initial_credits = (credits_owed > WB_COUNT_W'(3)) ? 2'd3 : credits_owed[1:0];
    end
  end

  // S0 pin registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= sreq_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s0_write <= sreq_op[OP_SET_BIT];
    s0_key <= sreq_key;
    s0_version <= sreq_version;
    s0_way <= sreq_way;
    s0_len <= sreq_len;
    s0_set <= sreq_set;
    s0_wdata <= sreq_wdata;
  end

  // Write buffer
  kvc_wbuf u_wbuf (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .checks_on        (checks_on),
    .scan_en          (scan_en),
    .s0_valid         (s0_valid),
    .s0_write         (s0_write),
    .s0_key           (s0_key),
    .s0_version       (s0_version),
    .s0_way           (s0_way),
    .s0_set           (s0_set),
    .s0_len           (s0_len),
    .s0_value         (s0_wdata),
    .s0_pending       (s0_pending),
    .s0_read          (s0_read),
    .drain            (drain),
    .drain_way        (drain_way),
    .drain_clear_other(drain_clear_other),
    .drain_set        (drain_set),
    .drain_key        (drain_key),
    .drain_version    (drain_version),
    .drain_len        (drain_len),
    .drain_value      (drain_value),
    .s1_set           (s1_set),
    .s1_version       (s1_version),
    .s2_way           (s2_way),
    .s2_write         (decide_write),
    .s2_keep          (keep),
    .s2_clear_other   (clear_other),
    .writer           (writer),
    .writer_key_equal (writer_key_equal),
    .writer_newer     (writer_newer),
    .writer_version   (writer_version),
    .writer_len       (writer_len),
    .clearer          (clearer),
    .initial_credits  (initial_credits),
    .wb_release       (wb_release),
    .wb_urgent        (wb_urgent)
  );

  // SRAM edge: the S0 read wins, otherwise a drain or the metadata clear writes
  assign spare_set = clearing ? clear_set : drain_set;
  assign sram_set = s0_read ? s0_set : spare_set;
  assign meta_word = {{(META_W - 1 - VERSION_W - LEN_W){1'b0}}, drain_len, drain_version, 1'b1};

  for (genvar w = 0; w < 2; w++) begin : g_port
    assign data_write[w] = drain && (drain_way == 1'(w));
    assign data_enable[w] = s0_read || data_write[w];
    assign meta_write[w] = clearing || (drain && ((drain_way == 1'(w)) || drain_clear_other));
    assign meta_enable[w] = s0_read || meta_write[w];
    assign meta_data[w] = (!clearing && (drain_way == 1'(w))) ? meta_word : '0;
  end

  // SRAMs
  kvc_sram_256x128 u_key_way0 (
    .clk         (core_clk),
    .chip_enable (data_enable[0]),
    .write_enable(data_write[0]),
    .address     (sram_set),
    .write_data  (drain_key),
    .read_data   (key_read[0])
  );

  kvc_sram_256x128 u_key_way1 (
    .clk         (core_clk),
    .chip_enable (data_enable[1]),
    .write_enable(data_write[1]),
    .address     (sram_set),
    .write_data  (drain_key),
    .read_data   (key_read[1])
  );

  kvc_sram_256x128 u_value_low_way0 (
    .clk         (core_clk),
    .chip_enable (data_enable[0]),
    .write_enable(data_write[0]),
    .address     (sram_set),
    .write_data  (drain_value[HALF_W-1:0]),
    .read_data   (value_low_read[0])
  );

  kvc_sram_256x128 u_value_low_way1 (
    .clk         (core_clk),
    .chip_enable (data_enable[1]),
    .write_enable(data_write[1]),
    .address     (sram_set),
    .write_data  (drain_value[HALF_W-1:0]),
    .read_data   (value_low_read[1])
  );

  kvc_sram_256x128 u_value_high_way0 (
    .clk         (core_clk),
    .chip_enable (data_enable[0]),
    .write_enable(data_write[0]),
    .address     (sram_set),
    .write_data  (drain_value[VALUE_W-1:HALF_W]),
    .read_data   (value_high_read[0])
  );

  kvc_sram_256x128 u_value_high_way1 (
    .clk         (core_clk),
    .chip_enable (data_enable[1]),
    .write_enable(data_write[1]),
    .address     (sram_set),
    .write_data  (drain_value[VALUE_W-1:HALF_W]),
    .read_data   (value_high_read[1])
  );

  kvc_sram_256x32 u_meta_way0 (
    .clk         (core_clk),
    .chip_enable (meta_enable[0]),
    .write_enable(meta_write[0]),
    .address     (sram_set),
    .write_data  (meta_data[0]),
    .read_data   (meta_read[0])
  );

  kvc_sram_256x32 u_meta_way1 (
    .clk         (core_clk),
    .chip_enable (meta_enable[1]),
    .write_enable(meta_write[1]),
    .address     (sram_set),
    .write_data  (meta_data[1]),
    .read_data   (meta_read[1])
  );

  // S1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_read <= s0_read;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_write <= s0_write;
    s1_lookup <= !s0_write && !s0_pending;
    s1_key <= s0_key;
    s1_version <= s0_version;
    s1_way <= s0_way;
    s1_len <= s0_len;
    s1_set <= s0_set;
  end

  // SRAM outputs are captured only after a read, because they are not defined otherwise
  kvc_clock_gate u_key_capture_gate (
    .clk        (core_clk),
    .enable     (s1_read),
    .test_enable(scan_en),
    .gated_clk  (key_capture_clk)
  );

  kvc_clock_gate u_value_low_capture_gate (
    .clk        (core_clk),
    .enable     (s1_read),
    .test_enable(scan_en),
    .gated_clk  (value_low_capture_clk)
  );

  kvc_clock_gate u_value_high_capture_gate (
    .clk        (core_clk),
    .enable     (s1_read),
    .test_enable(scan_en),
    .gated_clk  (value_high_capture_clk)
  );

  kvc_clock_gate u_meta_capture_gate (
    .clk        (core_clk),
    .enable     (s1_read),
    .test_enable(scan_en),
    .gated_clk  (meta_capture_clk)
  );

  always_ff @(posedge key_capture_clk) begin
    stored_key <= key_read;
  end

  always_ff @(posedge value_low_capture_clk) begin
    stored_value_low <= value_low_read;
  end

  always_ff @(posedge value_high_capture_clk) begin
    stored_value_high <= value_high_read;
  end

  always_ff @(posedge meta_capture_clk) begin
    for (int w = 0; w < 2; w++) begin
      stored_valid[w] <= meta_read[w][0];
      stored_version[w] <= meta_read[w][VERSION_W:1];
      stored_len[w] <= meta_read[w][VERSION_W+LEN_W:VERSION_W+1];
    end
  end

  // S2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_write <= s1_write;
    s2_lookup <= s1_lookup;
    s2_key <= s1_key;
    s2_version <= s1_version;
    s2_way <= s1_way;
    s2_len <= s1_len;
  end

  assign decide_write = s2_valid && s2_write;
  assign decide_lookup = s2_valid && s2_lookup;

  kvc_way u_way (
    .request_write   (decide_write),
    .request_lookup  (decide_lookup),
    .request_key     (s2_key),
    .request_version (s2_version),
    .request_way     (s2_way),
    .request_len     (s2_len),
    .stored_key      (stored_key),
    .stored_valid    (stored_valid),
    .stored_version  (stored_version),
    .stored_len      (stored_len),
    .writer          (writer),
    .writer_key_equal(writer_key_equal),
    .writer_newer    (writer_newer),
    .writer_version  (writer_version),
    .writer_len      (writer_len),
    .clearer         (clearer),
    .keep            (keep),
    .clear_other     (clear_other),
    .held            (held),
    .hit             (hit),
    .result_version  (result_version),
    .result_len      (result_len)
  );

  // S3, both ways' values move on for the select
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_hit <= keep || (hit != 2'b00);
    s3_version <= result_version;
    s3_len <= result_len;
    s3_select <= hit;
  end

  assign value_stage_enable = s2_valid && s2_lookup;

  kvc_clock_gate u_value_stage_gate (
    .clk        (core_clk),
    .enable     (value_stage_enable),
    .test_enable(scan_en),
    .gated_clk  (value_stage_clk)
  );

  always_ff @(posedge value_stage_clk) begin
    for (int w = 0; w < 2; w++) begin
      s3_value[w] <= {stored_value_high[w], stored_value_low[w]};
    end
  end

  // Result registers at the pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sres_valid <= 1'b0;
    end else begin
      sres_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sres_hit <= s3_hit;
    sres_version <= s3_version;
    sres_len <= s3_len;
    sres_value <= (s3_value[0] & {VALUE_W{s3_select[0]}}) | (s3_value[1] & {VALUE_W{s3_select[1]}});
  end

  // Checks
  // They start at the first reset that has come through from the top's reset port. A
  // simulation may start every flip-flop at random, and for the first four cycles the
  // internal reset is then whatever the top's two reset stages and ours held. The count
  // and the flag feed the checks alone, so synthesis drops them.
  always_ff @(posedge core_clk) begin
    if (cycles_run != '1) begin
      cycles_run <= cycles_run + 3'd1;
    end
    if (!rst_n && cycles_run >= 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  a_idle_while_clearing: assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on)
    clearing |-> !s0_valid);
  a_one_way_held: assert property (@(posedge core_clk) disable iff (!rst_n || !checks_on)
    (decide_write || decide_lookup) |-> !(held[0] && held[1]));

endmodule
