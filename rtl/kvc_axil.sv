// AXI4-Lite register block on axil_aclk. It takes one write and one read at a time, holds the
// configuration that the core reads directly, and reads the core statistics directly because the two
// clocks are synchronous. A SKETCH_VALUE read fetches the counter from the sketch over a level
// handshake that either side's reset returns to idle.
module kvc_axil
  import kvc_pkg::*;
(
  input  logic                 axil_aclk,
  input  logic                 rst_n,
  input  logic                 port_live,

  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [11:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [11:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,

  output logic [15:0]          promote_threshold,
  output logic [23:0]          aging_interval,

  output logic                 counter_request,
  output logic [11:0]          counter_index,
  input  logic                 counter_ack,
  input  logic [COUNTER_W-1:0] counter_value,

  input  logic                 init_done,
  input  logic                 sweep_active,
  input  logic [31:0]          stat_requests,
  input  logic [31:0]          stat_gets,
  input  logic [31:0]          stat_get_hits,
  input  logic [31:0]          stat_sets,
  input  logic [31:0]          stat_sets_kept,
  input  logic [31:0]          stat_reports,
  input  logic [31:0]          stat_report_drops,
  input  logic [31:0]          stat_stall_cycles
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_PROMOTE_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_AGING_INTERVAL = 10'h003;
  localparam logic [9:0] ADDR_REQUESTS = 10'h008;
  localparam logic [9:0] ADDR_GETS = 10'h009;
  localparam logic [9:0] ADDR_GET_HITS = 10'h00A;
  localparam logic [9:0] ADDR_SETS = 10'h00B;
  localparam logic [9:0] ADDR_SETS_KEPT = 10'h00C;
  localparam logic [9:0] ADDR_REPORTS = 10'h00D;
  localparam logic [9:0] ADDR_REPORT_DROPS = 10'h00E;
  localparam logic [9:0] ADDR_STALL_CYCLES = 10'h00F;
  localparam logic [9:0] ADDR_SKETCH_INDEX = 10'h010;
  localparam logic [9:0] ADDR_SKETCH_VALUE = 10'h011;

  localparam logic [31:0] ID_VALUE = 32'h4B564331;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        active;
  logic        write_response_valid;
  logic        read_response_valid;

  logic        address_taken;
  logic        data_taken;
  logic [9:0]  write_word;
  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic [23:0] write_mask;
  logic        write_commit;
  logic        write_mapped;

  logic [11:0] sketch_index;

  logic        read_decode;
  logic        read_sketch;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_mapped;

  // Handshake outputs fall with the first reset register at the port, because the reset
  // reaches the rest of the block two cycles later and a transfer taken in between would be lost.
  assign axil_bvalid = write_response_valid && port_live;
  assign axil_rvalid = read_response_valid && port_live;

  // Write channels
  assign axil_awready = active && port_live && !address_taken && !write_response_valid;
  assign axil_wready = active && port_live && !data_taken && !write_response_valid;
  assign write_commit = address_taken && data_taken && !write_response_valid;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      write_mask[lane*8 +: 8] = {8{write_strobe[lane]}};
    end
  end

  always_ff @(posedge axil_aclk) begin
    if (axil_awvalid && axil_awready) begin
      write_word <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      write_data <= axil_wdata[23:0];
      write_strobe <= axil_wstrb[2:0];
    end
  end

  always_comb begin
    case (write_word)
      ADDR_PROMOTE_THRESHOLD,
      ADDR_AGING_INTERVAL,
      ADDR_SKETCH_INDEX: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axil_aclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      write_response_valid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      promote_threshold <= 16'h0040;
      aging_interval <= '0;
      sketch_index <= '0;
    end else begin
      active <= 1'b1;
      if (axil_awvalid && axil_awready) begin
        address_taken <= 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        data_taken <= 1'b1;
      end
      if (write_commit) begin
        address_taken <= 1'b0;
        data_taken <= 1'b0;
        write_response_valid <= 1'b1;
        axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        if (write_word == ADDR_PROMOTE_THRESHOLD) begin
          promote_threshold <= (promote_threshold & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end
        if (write_word == ADDR_AGING_INTERVAL) begin
          aging_interval <= (aging_interval & ~write_mask[23:0]) | (write_data[23:0] & write_mask[23:0]);
        end
        if (write_word == ADDR_SKETCH_INDEX) begin
          sketch_index <= (sketch_index & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
        end
      end
      if (axil_bvalid && axil_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  // Read data, decoded one cycle after the address is taken
  assign axil_arready = active && port_live && !read_decode && !read_sketch && !read_response_valid;

  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {30'd0, sweep_active, init_done};
      ADDR_PROMOTE_THRESHOLD: read_data = {16'd0, promote_threshold};
      ADDR_AGING_INTERVAL: read_data = {8'd0, aging_interval};
      ADDR_REQUESTS: read_data = stat_requests;
      ADDR_GETS: read_data = stat_gets;
      ADDR_GET_HITS: read_data = stat_get_hits;
      ADDR_SETS: read_data = stat_sets;
      ADDR_SETS_KEPT: read_data = stat_sets_kept;
      ADDR_REPORTS: read_data = stat_reports;
      ADDR_REPORT_DROPS: read_data = stat_report_drops;
      ADDR_STALL_CYCLES: read_data = stat_stall_cycles;
      ADDR_SKETCH_INDEX: read_data = {20'd0, sketch_index};
      default: begin
        read_data = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axil_aclk) begin
    if (axil_arvalid && axil_arready) begin
      read_word <= axil_araddr[11:2];
    end
    if (read_decode && read_word == ADDR_SKETCH_VALUE) begin
      counter_index <= sketch_index;
    end
  end

  // Read data and response are held low in reset like every other output
  always_ff @(posedge axil_aclk) begin
    if (!rst_n) begin
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
    end else if (read_decode) begin
      axil_rdata <= read_data;
      axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (counter_request && counter_ack) begin
      axil_rdata <= {16'd0, counter_value};
      axil_rresp <= RESP_OKAY;
    end
  end

  always_ff @(posedge axil_aclk) begin
    if (!rst_n) begin
      read_decode <= 1'b0;
      read_sketch <= 1'b0;
      read_response_valid <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      read_decode <= axil_arvalid && axil_arready;
      if (read_decode) begin
        if (read_word == ADDR_SKETCH_VALUE) begin
          read_sketch <= 1'b1;
        end else begin
          read_response_valid <= 1'b1;
        end
      end
      if (read_sketch && !counter_request && !counter_ack) begin
        counter_request <= 1'b1;
      end
      if (counter_request && counter_ack) begin
        counter_request <= 1'b0;
        read_sketch <= 1'b0;
        read_response_valid <= 1'b1;
      end
      if (axil_rvalid && axil_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

endmodule
