// Solver multiplier lane

module rls_multiplier (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [31:0] a,
  input  [31:0] b,
  output [31:0] product
);

  reg        valid_part;
  reg        valid_sum;
  reg        valid_total;
  reg [31:0] a_q;
  reg [31:0] b_q;
  reg [23:0] part [0:7];
  reg [31:0] low_sum_q;
  reg [29:0] high_sum_q;
  reg [31:0] product_q;

  wire [15:0] a_low;
  wire [15:0] a_high;
  wire [23:0] part_next [0:7];
  wire [53:0] low_sum;
  wire [29:0] high_sum;
  wire [31:0] total;

  // Stage valid flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_part <= 1'b0;
      valid_sum <= 1'b0;
      valid_total <= 1'b0;
    end else begin
      valid_part <= in_valid;
      valid_sum <= valid_part;
      valid_total <= valid_sum;
    end
  end

  // Capture operands
  always @(posedge clk) begin
    if (in_valid) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // Multiply each half of a by each byte of b. The upper half of a and the upper byte of b are
  // signed. Part 4h + j carries weight 16h + 8j.
  assign a_low = a_q[15:0];
  assign a_high = a_q[31:16];
  assign part_next[0] = {8'd0, a_low} * {16'd0, b_q[7:0]};
  assign part_next[1] = {8'd0, a_low} * {16'd0, b_q[15:8]};
  assign part_next[2] = {8'd0, a_low} * {16'd0, b_q[23:16]};
  assign part_next[3] = $signed({1'b0, a_low}) * $signed(b_q[31:24]);
  assign part_next[4] = $signed(a_high) * $signed({1'b0, b_q[7:0]});
  assign part_next[5] = $signed(a_high) * $signed({1'b0, b_q[15:8]});
  assign part_next[6] = $signed(a_high) * $signed({1'b0, b_q[23:16]});
  assign part_next[7] = $signed(a_high) * $signed(b_q[31:24]);

  always @(posedge clk) begin : keep_parts
    integer k;
    if (valid_part) begin
      for (k = 0; k < 8; k = k + 1) begin
        part[k] <= part_next[k];
      end
    end
  end

  // Sum the parts of weight below 24 and, relative to bit 24, the others. Only product bits up to
  // 53 are used, and low sum bits 21:0 cannot carry into them, so both sums are cut.
  assign low_sum = {30'd0, part[0]} + {22'd0, part[1], 8'd0} + {14'd0, part[2], 16'd0} + {{14{part[4][23]}}, part[4], 16'd0};
  assign high_sum = {{6{part[3][23]}}, part[3]} + {{6{part[5][23]}}, part[5]} + {part[6][21:0], 8'd0} + {part[7][13:0], 16'd0};

  always @(posedge clk) begin
    if (valid_sum) begin
      low_sum_q <= low_sum[53:22];
      high_sum_q <= high_sum;
    end
  end

  // Add the sums and keep bits 53:22, the product shifted right by 22
  assign total = low_sum_q + {high_sum_q, 2'b00};

  always @(posedge clk) begin
    if (valid_total) begin
      product_q <= total;
    end
  end

  assign product = product_q;

endmodule
