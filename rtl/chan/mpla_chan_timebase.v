// Channel timebase

module mpla_chan_timebase (
  input             clk,
  input             rst_n,
  input      [22:0] cfg_step,
  input      [22:0] cfg_offset,
  input             beat_valid,
  input             beat_mark,
  input      [47:0] beat_data,
  output reg        locked,
  output            busy,
  output reg        lane_valid,
  output reg [39:0] lane_addr,
  output reg [47:0] lane_data
);

  reg        run_before;
  reg [22:0] step2;
  reg [22:0] step3;
  reg [22:0] step4;
  reg        base_valid;
  reg [22:0] base;
  reg [47:0] base_data;

  wire        accumulate;
  wire [22:0] step2_next;
  wire [22:0] step3_next;
  wire [22:0] step4_next;
  wire [22:0] base_next;
  wire [9:0]  lane1_addr;
  wire [9:0]  lane2_addr;
  wire [9:0]  lane3_addr;

  // Add two positions modulo 127 x 2^16
  function [22:0] position_add;
    input [22:0] left;
    input [22:0] right;
    reg   [23:0] sum;
    reg   [6:0]  wrapped;
    begin
      sum = {1'b0, left} + {1'b0, right};
      wrapped = sum[22:16] - 7'd127;
      if (sum[23:16] >= 8'd127)
        position_add = {wrapped, sum[15:0]};
      else
        position_add = sum[22:0];
    end
  endfunction

  // Bin address of a lane at some distance from the base
  function [9:0] lane_address;
    input [22:0] start;
    input [22:0] distance;
    reg   [12:0] unused_fraction;
    begin
      {lane_address, unused_fraction} = position_add(start, distance);
    end
  endfunction

  // Form the step multiples once out of reset
  assign step2_next = position_add(cfg_step, cfg_step);
  assign step3_next = position_add(step2, cfg_step);
  assign step4_next = position_add(step2, step2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step2 <= 23'd0;
      step3 <= 23'd0;
      step4 <= 23'd0;
    end else begin
      step2 <= step2_next;
      step3 <= step3_next;
      step4 <= step4_next;
    end
  end

  // Accumulate from the first marked beat after run rises
  assign accumulate = beat_valid & (beat_mark | (locked & run_before));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_before <= 1'b0;
      locked <= 1'b0;
    end else begin
      run_before <= beat_valid;
      if (beat_valid)
        locked <= accumulate;
    end
  end

  // Advance the base by four steps, or restart it on a mark
  assign base_next = beat_mark ? cfg_offset : position_add(base, step4);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base <= 23'd0;
      base_data <= 48'd0;
    end else begin
      base_valid <= accumulate;
      if (accumulate) begin
        base <= base_next;
        base_data <= beat_data;
      end
    end
  end

  // Place the four lanes
  assign lane1_addr = lane_address(base, cfg_step);
  assign lane2_addr = lane_address(base, step2);
  assign lane3_addr = lane_address(base, step3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_addr <= 40'd0;
      lane_data <= 48'd0;
    end else begin
      lane_valid <= base_valid;
      if (base_valid) begin
        lane_addr[9:0] <= base[22:13];
        lane_addr[19:10] <= lane1_addr;
        lane_addr[29:20] <= lane2_addr;
        lane_addr[39:30] <= lane3_addr;
        lane_data <= base_data;
      end
    end
  end

  assign busy = base_valid | lane_valid;

endmodule
