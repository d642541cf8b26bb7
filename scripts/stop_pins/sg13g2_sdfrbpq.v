// Scan register models

package cell_power;
  bit on = 1'b0;
endpackage

// Every register also wakes once at power-on. A reset that is asserted from time zero gives no
// edge, so a register whose clock is gated off would otherwise keep its random start value through
// the reset. All registers share one power-on signal, since a signal or a delayed initial block in
// each register slows the simulation many times over.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  reg state;
  wire reset;
  wire next;

  assign reset = ~RESET_B;
  assign next = SCE ? SCD : D;

  initial cell_power::on = 1'b1;

  always @(posedge CLK or posedge reset or posedge cell_power::on)
    if (reset)
      state <= 1'b0;
    else
      state <= next;

  assign Q = state;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  sg13g2_sdfrbpq_1 u_register (
    .Q       (Q),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );
endmodule
