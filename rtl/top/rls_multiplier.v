// Solver multiplier lane

module rls_multiplier (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [31:0] a,
  input  [31:0] b,
  output [31:0] product
);

  reg        valid_pp;
  reg        valid_sum;
  reg [31:0] a_q;
  reg [31:0] b_q;
  reg [15:0] low_low;
  reg [32:0] low_high;
  reg [32:0] high_low;
  reg [21:0] high_high;
  reg [31:0] product_q;

  wire [15:0] a_low;
  wire [15:0] a_high;
  wire [15:0] b_low;
  wire [15:0] b_high;
  wire [31:0] low_low_full;
  wire [32:0] low_high_full;
  wire [32:0] high_low_full;
  wire [21:0] high_high_full;
  wire [37:0] upper_sum;

  // Stage valid flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pp <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_pp <= in_valid;
      valid_sum <= valid_pp;
    end
  end

  // Capture operands
  always @(posedge clk) begin
    if (in_valid) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // Split into 16-bit halves, the upper halves signed
  assign a_low = a_q[15:0];
  assign a_high = a_q[31:16];
  assign b_low = b_q[15:0];
  assign b_high = b_q[31:16];

  // Form partial products
  assign low_low_full = a_low * b_low;
  assign low_high_full = $signed({1'b0, a_low}) * $signed(b_high);
  assign high_low_full = $signed(a_high) * $signed({1'b0, b_low});
  assign high_high_full = $signed(a_high) * $signed(b_high);

  // Bits 15:0 of low_low are product bits 15:0 and carry nothing upward, and only product bits up
  // to 53 are used, so high_high is kept to 22 bits.
  always @(posedge clk) begin
    if (valid_pp) begin
      low_low <= low_low_full[31:16];
      low_high <= low_high_full;
      high_low <= high_low_full;
      high_high <= high_high_full;
    end
  end

  // Sum product bits 53:16
  assign upper_sum = {22'd0, low_low} + {{5{low_high[32]}}, low_high} + {{5{high_low[32]}}, high_low} + {high_high, 16'd0};

  // Keep bits 53:22, the product shifted right by 22
  always @(posedge clk) begin
    if (valid_sum) begin
      product_q <= upper_sum[37:6];
    end
  end

  assign product = product_q;

endmodule
