// Synchronous reset register chain, active low, from the port to its loads
module kvc_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic live
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = stage[STAGES-1];
  assign live = &stage;

endmodule
