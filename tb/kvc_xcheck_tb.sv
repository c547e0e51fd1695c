// Four-state check of the control outputs of kvc_top after reset
`timescale 1ns / 1ps

module kvc_xcheck_tb;

  localparam int SCAN_CHAINS = kvc_pkg::TOP_SCAN_CHAINS;

  logic core_clk = 1'b0;
  logic axil_aclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_aresetn = 1'b0;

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
  logic         rsp_ready = 1'b1;
  logic [255:0] rsp_value;
  logic [15:0]  rsp_tag;
  logic         rsp_hit;
  logic [15:0]  rsp_version;
  logic [5:0]   rsp_len;
  logic         prm_valid;
  logic         prm_ready = 1'b1;
  logic [127:0] prm_key;
  logic [15:0]  prm_estimate;

  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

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

  // Clocks: 1.111 ns core, axil_aclk divided by two with rising edges aligned
  always begin
    core_clk = 1'b1;
    axil_aclk = ~axil_aclk;
    #0.556;
    core_clk = 1'b0;
    #0.555;
  end

  integer cycle = 0;
  integer errors = 0;
  integer responses = 0;
  integer write_responses = 0;
  integer read_responses = 0;
  bit     checking = 1'b0;

  // Control outputs every cycle once reset has acted, response codes while their valid is high
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      // A reduction XOR is unknown when any bit is
      if ((^{req_ready, rsp_valid, prm_valid, axil_awready, axil_wready, axil_arready, axil_bvalid,
             axil_rvalid}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X at cycle %0d: req_ready %b rsp_valid %b prm_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                   cycle, req_ready, rsp_valid, prm_valid, axil_awready, axil_wready, axil_arready, axil_bvalid,
                   axil_rvalid);
      end
      if (rsp_valid === 1'b1 && rsp_hit !== 1'b0 && rsp_hit !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 10) $display("X at cycle %0d: rsp_hit %b", cycle, rsp_hit);
      end
      if (axil_bvalid === 1'b1 && (^axil_bresp) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("X at cycle %0d: axil_bresp %b", cycle, axil_bresp);
      end
      if (axil_rvalid === 1'b1 && (^axil_rresp) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("X at cycle %0d: axil_rresp %b", cycle, axil_rresp);
      end
    end
    if (rsp_valid === 1'b1 && rsp_ready) responses <= responses + 1;
  end

  // AXI4-Lite responses, counted on the register clock
  always @(posedge axil_aclk) begin
    if (axil_bvalid === 1'b1 && axil_bready) write_responses <= write_responses + 1;
    if (axil_rvalid === 1'b1 && axil_rready) read_responses <= read_responses + 1;
  end

  task automatic request(input logic [1:0] op, input logic [127:0] key, input logic [15:0] version,
                         input logic [15:0] tag);
    integer waited;
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = op;
    req_key = key;
    req_version = version;
    req_way = tag[0];
    req_len = 6'd32;
    req_tag = tag;
    req_wdata = {8{key[31:0] ^ {16'h0, tag}}};
    waited = 0;
    while (req_ready !== 1'b1 && waited < 2000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (waited >= 2000) begin
      $display("req_ready never rose");
      errors = errors + 1;
    end
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic axil_step();
    do @(negedge core_clk); while (axil_aclk !== 1'b1);
  endtask

  // Each valid is held until its ready was high at a register clock edge
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit     address_taken = 1'b0;
    bit     data_taken = 1'b0;
    integer waited = 0;
    axil_step();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    while (!(address_taken && data_taken) && waited < 100) begin
      @(posedge axil_aclk);
      if (axil_awvalid && axil_awready === 1'b1) address_taken = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_taken = 1'b1;
      @(negedge core_clk);
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
      waited = waited + 1;
    end
    if (!(address_taken && data_taken)) begin
      $display("AXI4-Lite write to %h not taken", address);
      errors = errors + 1;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
    end
  endtask

  task automatic axil_read(input logic [11:0] address);
    bit     address_taken = 1'b0;
    integer waited = 0;
    axil_step();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    while (!address_taken && waited < 100) begin
      @(posedge axil_aclk);
      if (axil_arready === 1'b1) address_taken = 1'b1;
      @(negedge core_clk);
      waited = waited + 1;
    end
    axil_arvalid = 1'b0;
    if (!address_taken) begin
      $display("AXI4-Lite read of %h not taken", address);
      errors = errors + 1;
    end
  endtask

  initial begin
    integer i;

    // Resets, judged once both have had time to reach the outputs
    repeat (8) @(negedge core_clk);
    checking = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_aresetn = 1'b1;

    // A few requests
    for (i = 0; i < 6; i = i + 1) request(2'd1, {32'h1234_5678, 96'(i)}, 16'(i + 1), 16'(i));
    for (i = 0; i < 6; i = i + 1) request(2'd0, {32'h1234_5678, 96'(i)}, 16'h0, 16'(i + 8));
    for (i = 0; i < 4; i = i + 1) request(2'd0, {32'h8765_4321, 96'(i)}, 16'h0, 16'(i + 16));

    // Register accesses
    axil_write(12'h008, 32'h2);
    axil_read(12'h000);
    repeat (40) @(negedge core_clk);

    if (responses < 16) begin
      $display("only %0d of 16 responses", responses);
      errors = errors + 1;
    end
    if (write_responses != 1 || read_responses != 1) begin
      $display("%0d write and %0d read responses on AXI4-Lite, expected one each", write_responses,
               read_responses);
      errors = errors + 1;
    end
    if (errors == 0) $display("XCHECK PASS after %0d cycles, %0d responses", cycle, responses);
    else $display("XCHECK FAIL: %0d unknown control outputs or errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
