// Gain reciprocal divider

module rls_divider (
  input         clk,
  input         rst_n,
  input         start,
  input  [30:0] divisor,
  output        finishing,
  output [23:0] quotient
);

  reg  [3:0]  steps_left;
  reg  [30:0] divisor_q;
  reg  [30:0] remainder;
  reg  [23:0] quotient_q;

  wire [32:0] shifted;
  wire [33:0] minus_one;
  wire [33:0] minus_two;
  wire [33:0] minus_three;
  wire [1:0]  digit;
  wire [30:0] remainder_next;

  // Count radix-4 steps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 4'd0;
    end else if (start) begin
      steps_left <= 4'd11;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  assign finishing = (steps_left == 4'd1);

  // Compare four times the remainder with one, two and three divisors
  assign shifted = {remainder, 2'b00};
  assign minus_one = {1'b0, shifted} - {3'd0, divisor_q};
  assign minus_two = {1'b0, shifted} - {2'd0, divisor_q, 1'b0};
  assign minus_three = {1'b0, shifted} - {2'd0, divisor_q, 1'b0} - {3'd0, divisor_q};

  // Pick the largest digit that leaves a non-negative remainder
  assign digit = !minus_three[33] ? 2'd3 : !minus_two[33] ? 2'd2 : !minus_one[33] ? 2'd1 : 2'd0;
  assign remainder_next = !minus_three[33] ? minus_three[30:0] : !minus_two[33] ? minus_two[30:0] : !minus_one[33] ? minus_one[30:0] : shifted[30:0];

  // The dividend is 1 << 44 and the divisor is at least 1 << 22, so the quotient is 1 << 22 at
  // that divisor and below 1 << 22 otherwise. The steps find bits 21 to 0 from the remainder
  // 1 << 22, and the smallest divisor is caught at the output to keep the compare off the load.
  always @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= 31'h00400000;
      quotient_q <= 24'd0;
    end else if (steps_left != 4'd0) begin
      remainder <= remainder_next;
      quotient_q <= {quotient_q[21:0], digit};
    end
  end

  assign quotient = (divisor_q == 31'h00400000) ? 24'h400000 : quotient_q;

endmodule
