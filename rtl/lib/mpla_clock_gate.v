// Clock gate

module mpla_clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);

  wire gate_enable;

  assign gate_enable = enable | test_en;

  sg13g2_lgcp_1 u_gate (
    .GCLK (gclk),
    .CLK  (clk),
    .GATE (gate_enable)
  );

endmodule
