// Bin average divider

module rls_average (
  input         clk,
  input         rst_n,
  input         start,
  input  [23:0] sum,
  input  [11:0] count,
  output        finishing,
  output [31:0] average
);

  reg  [4:0]  steps_left;
  reg  [11:0] count_q;
  reg  [11:0] remainder;
  reg  [39:0] bits;

  reg  [11:0] partial [0:2];
  reg  [39:0] shifted [0:2];
  reg  [12:0] widened;
  reg  [12:0] difference;

  integer step;

  // Count pairs of quotient bits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 5'd0;
    end else if (start) begin
      steps_left <= 5'd20;
    end else if (steps_left != 5'd0) begin
      steps_left <= steps_left - 5'd1;
    end
  end

  assign finishing = (steps_left == 5'd1);

  // Run two restoring steps a cycle. The dividend leaves the top of bits while the quotient
  // enters at the bottom.
  always @(*) begin
    partial[0] = remainder;
    shifted[0] = bits;
    for (step = 0; step < 2; step = step + 1) begin
      widened = {partial[step], shifted[step][39]};
      difference = widened - {1'b0, count_q};
      if (difference[12]) begin
        partial[step + 1] = widened[11:0];
        shifted[step + 1] = {shifted[step][38:0], 1'b0};
      end else begin
        partial[step + 1] = difference[11:0];
        shifted[step + 1] = {shifted[step][38:0], 1'b1};
      end
    end
  end

  // Load the dividend sum << 16
  always @(posedge clk) begin
    if (start) begin
      count_q <= count;
      remainder <= 12'd0;
      bits <= {sum, 16'd0};
    end else if (steps_left != 5'd0) begin
      remainder <= partial[2];
      bits <= shifted[2];
    end
  end

  // Keep the low 32 quotient bits
  assign average = bits[31:0];

endmodule
