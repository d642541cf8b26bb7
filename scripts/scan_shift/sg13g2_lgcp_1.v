// Clock gate model
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK;
  input  GATE;

  reg enable;

  // Hold the enable while the clock is high
  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule
