// Reset synchronizer

module mpla_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg [1:0] sync_q;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      sync_q <= 2'b00;
    else
      sync_q <= {sync_q[0], 1'b1};
  end

  // Pass the raw reset in test mode so that scan controls it
  assign rst_n_out = test_mode ? rst_n_in : sync_q[1];

endmodule
