// Scan shift testbench: one stimulus word a cycle in, one response word a cycle out
module scan_shift_tb #(
  parameter int CHAINS = 16,
  parameter int CYCLES = 1024
);

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string stimulus_file;
  string response_file;
  int response;

  `include "scan_shift_dut.svh"

  // The response is sampled just before each rising edge, so a chain of L flops
  // returns the word driven L cycles earlier.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(response, "%b", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    $fclose(response);
    $display("scan_shift_tb: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
