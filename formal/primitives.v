// Formal building blocks, read with the Verilog frontend because read_slang skips assertions

// axil_aclk is core_clk divided by two, rising edges aligned
module formal_clocks (
  output core_clk,
  output axil_aclk
);

  (* gclk *) wire step;
  reg core = 1'b0;
  reg axil = 1'b0;

  always @(posedge step) begin
    core <= !core;
    if (!core) begin
      axil <= !axil;
    end
  end

  assign core_clk = core;
  assign axil_aclk = axil;

endmodule

module formal_assert (
  input holds
);

  always @* begin
    assert (holds);
  end

endmodule

module formal_assume (
  input holds
);

  always @* begin
    assume (holds);
  end

endmodule
