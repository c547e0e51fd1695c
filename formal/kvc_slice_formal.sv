// kvc_slice on its own, fed by any requests that respect the write-buffer credits
module kvc_slice_formal
  import kvc_pkg::*;
(
  input logic                 core_rst_n,
  input logic                 sreq_valid,
  input logic [OP_W-1:0]      sreq_op,
  input logic [KEY_W-1:0]     sreq_key,
  input logic [VERSION_W-1:0] sreq_version,
  input logic                 sreq_way,
  input logic [LEN_W-1:0]     sreq_len,
  input logic [SET_W-1:0]     sreq_set,
  input logic [VALUE_W-1:0]   sreq_wdata
);

  logic core_clk;

  formal_clocks u_clocks (
    .core_clk (core_clk),
    .axil_aclk()
  );

  kvc_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .sreq_valid  (sreq_valid),
    .sreq_op     (sreq_op),
    .sreq_key    (sreq_key),
    .sreq_version(sreq_version),
    .sreq_way    (sreq_way),
    .sreq_len    (sreq_len),
    .sreq_set    (sreq_set),
    .sreq_wdata  (sreq_wdata),
    .sres_valid  (),
    .sres_hit    (),
    .sres_value  (),
    .sres_version(),
    .sres_len    (),
    .wb_release  (),
    .wb_urgent   ()
  );

  // A SET reaches S0 only with a free slot, which the top's credits guarantee
  formal_assume u_credit (
    .holds(!(dut.s0_valid && dut.s0_write) || dut.u_wbuf.occupied != '1)
  );

  // Mutant 25: slot 6 counts as a clearer of way 1 whatever way it writes. The way decision is
  // repeated with that clearer and must come out the same.
  logic [1:0]           clearer;
  logic                 keep;
  logic                 clear_other;
  logic [1:0]           held;
  logic [1:0]           hit;
  logic [VERSION_W-1:0] result_version;
  logic [LEN_W-1:0]     result_len;

  assign clearer[0] = dut.clearer[0];
  assign clearer[1] = dut.clearer[1] || (dut.u_wbuf.same_set[6] && dut.u_wbuf.live_clear[6]);

  kvc_way u_way (
    .request_write   (dut.decide_write),
    .request_lookup  (dut.decide_lookup),
    .request_key     (dut.s2_key),
    .request_version (dut.s2_version),
    .request_way     (dut.s2_way),
    .request_len     (dut.s2_len),
    .stored_key      (dut.stored_key),
    .stored_valid    (dut.stored_valid),
    .stored_version  (dut.stored_version),
    .stored_len      (dut.stored_len),
    .writer          (dut.writer),
    .writer_key_equal(dut.writer_key_equal),
    .writer_newer    (dut.writer_newer),
    .writer_version  (dut.writer_version),
    .writer_len      (dut.writer_len),
    .clearer         (clearer),
    .keep            (keep),
    .clear_other     (clear_other),
    .held            (held),
    .hit             (hit),
    .result_version  (result_version),
    .result_len      (result_len)
  );

  formal_assert u_same_decision (
    .holds(keep == dut.keep && clear_other == dut.clear_other && held == dut.held && hit == dut.hit
           && result_version == dut.result_version && result_len == dut.result_len)
  );

  // Write-buffer invariants for the induction
  function automatic logic one_hot(input logic [WB_DEPTH-1:0] bits);
    return bits != '0 && (bits & (bits - 1'b1)) == '0;
  endfunction

  logic [SET_W-1:0]    s2_set;
  logic                s1_is_set;
  logic                s2_is_set;
  logic [WB_DEPTH-1:0] eligible;
  logic [WB_DEPTH-1:0] slot_holds;

  always_ff @(posedge core_clk) begin
    s2_set <= dut.s1_set;
  end

  assign s1_is_set = dut.s1_valid && dut.s1_write;
  assign s2_is_set = dut.s2_valid && dut.s2_write;
  assign eligible = dut.u_wbuf.occupied & dut.u_wbuf.kept & ~dut.u_wbuf.drained;

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_slot
    logic [WB_DEPTH-1:0] witness;
    logic [WB_DEPTH-1:0] order_holds;

    for (genvar j = 0; j < WB_DEPTH; j++) begin : g_pair
      assign witness[j] = dut.u_wbuf.live_write[j] && dut.u_wbuf.slot_way[j] == dut.u_wbuf.slot_way[i]
                          && dut.u_wbuf.slot_set[j] == dut.u_wbuf.slot_set[i]
                          && (j == i || dut.u_wbuf.older[j][i]);
      if (j == i) begin : g_self
        assign order_holds[j] = !dut.u_wbuf.older[i][i];
      end else begin : g_other
        assign order_holds[j] =
          (!(dut.u_wbuf.occupied[i] && dut.u_wbuf.occupied[j])
           || (dut.u_wbuf.older[i][j] != dut.u_wbuf.older[j][i]))
          && (!(dut.u_wbuf.occupied[i] && dut.u_wbuf.kept[i] && dut.u_wbuf.older[i][j] && dut.u_wbuf.occupied[j])
              || dut.u_wbuf.kept[j])
          && (!(dut.u_wbuf.occupied[i] && !dut.u_wbuf.kept[i] && dut.u_wbuf.occupied[j] && dut.u_wbuf.kept[j])
              || dut.u_wbuf.older[i][j])
          && (!(dut.u_wbuf.drained[i] && dut.u_wbuf.older[i][j]) || !(dut.u_wbuf.occupied[j] && dut.u_wbuf.kept[j]))
          && (!(dut.u_wbuf.candidate[i] && dut.u_wbuf.older[i][j]) || !eligible[j]);
      end
    end

    assign slot_holds[i] =
      (!dut.u_wbuf.kept[i] || dut.u_wbuf.occupied[i])
      && (!dut.u_wbuf.drained[i] || dut.u_wbuf.kept[i])
      && (!dut.u_wbuf.live_write[i] || dut.u_wbuf.kept[i])
      && (!dut.u_wbuf.live_clear[i] || dut.u_wbuf.kept[i])
      && (!dut.u_wbuf.live_clear[i] || witness != '0)
      && (!(dut.u_wbuf.live_write[i] || dut.u_wbuf.live_clear[i])
          || dut.u_wbuf.same_set[i] == (dut.u_wbuf.slot_set[i] == s2_set))
      && (!(s1_is_set && dut.u_wbuf.slot_s1[i])
          || (dut.u_wbuf.slot_way[i] == dut.s1_way && dut.u_wbuf.slot_set[i] == dut.s1_set))
      && (!(s2_is_set && dut.u_wbuf.slot_s2[i])
          || (dut.u_wbuf.slot_way[i] == dut.s2_way && dut.u_wbuf.slot_set[i] == s2_set))
      && order_holds == '1;
  end

  formal_assert u_buffer_holds (
    .holds(slot_holds == '1
           && (!s1_is_set || (one_hot(dut.u_wbuf.slot_s1)
                                 && (dut.u_wbuf.slot_s1 & ~(dut.u_wbuf.occupied & ~dut.u_wbuf.kept)) == '0))
           && (!s2_is_set || (one_hot(dut.u_wbuf.slot_s2)
                                 && (dut.u_wbuf.slot_s2 & ~(dut.u_wbuf.occupied & ~dut.u_wbuf.kept)) == '0))
           && (!(s1_is_set && s2_is_set) || (dut.u_wbuf.slot_s1 & dut.u_wbuf.slot_s2) == '0)
           && (dut.u_wbuf.occupied & ~dut.u_wbuf.kept)
              == ((dut.u_wbuf.slot_s1 & {WB_DEPTH{s1_is_set}}) | (dut.u_wbuf.slot_s2 & {WB_DEPTH{s2_is_set}})))
  );

endmodule
