// Sketch register file, both ports on one clock, whole-word writes
module kvc_regfile_128x64
  import kvc_pkg::*;
(
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [WORD_ADDR_W-1:0]   read_address,
  output logic [SKETCH_WORD_W-1:0] read_data,
  input  logic                     write_enable,
  input  logic [WORD_ADDR_W-1:0]   write_address,
  input  logic [SKETCH_WORD_W-1:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({SKETCH_WORD_W{1'b1}})
  );

endmodule
