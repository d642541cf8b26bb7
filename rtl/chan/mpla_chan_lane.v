// Accumulate lane

module mpla_chan_lane (
  input             clk,
  input             rst_n,
  input             beat_valid,
  input      [9:0]  beat_addr,
  input      [11:0] beat_sample,
  input             service_read_in,
  input             service_write_in,
  input             service_last_in,
  input      [9:0]  service_addr_in,
  output            service_read_out,
  output            service_write_out,
  output            service_last_out,
  output     [9:0]  service_addr_out,
  input      [23:0] merge_sum_in,
  input      [11:0] merge_count_in,
  output reg [23:0] merge_sum,
  output reg [11:0] merge_count,
  output reg        merge_valid,
  output reg        merge_last,
  output reg [9:0]  merge_addr,
  output reg        saturated,
  output            accumulate_busy,
  output            read_busy
);

  // Operation at the port A pins
  reg        port_accumulate;
  reg        port_readout;
  reg        port_clear;
  reg        port_last;
  reg [9:0]  port_addr;
  reg [11:0] port_sample;

  // Operation while the macro reads
  reg        access_accumulate;
  reg        access_readout;
  reg        access_last;
  reg [9:0]  access_addr;
  reg [11:0] access_sample;

  // Operation while its word is added
  reg        add_accumulate;
  reg        add_readout;
  reg        add_last;
  reg [9:0]  add_addr;
  reg [11:0] add_sample;
  reg        hit_result;
  reg        hit_bypass1;
  reg        hit_bypass2;
  reg [31:0] read_word;

  // Result at the port B pins, then as written one and two edges ago
  reg        result_valid;
  reg [9:0]  result_addr;
  reg [31:0] result_word;
  reg        bypass1_valid;
  reg [9:0]  bypass1_addr;
  reg [31:0] bypass1_word;
  reg [31:0] bypass2_word;

  wire [31:0] bank_word;
  wire [31:0] old_word;
  wire        full;
  wire [21:0] new_sum;
  wire [9:0]  new_count;
  wire [31:0] new_word;

  // Load a beat or a service operation beside the macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_accumulate <= 1'b0;
      port_readout <= 1'b0;
      port_clear <= 1'b0;
      port_last <= 1'b0;
      port_addr <= 10'd0;
      port_sample <= 12'd0;
    end else begin
      port_accumulate <= beat_valid;
      port_readout <= service_read_in & ~beat_valid;
      port_clear <= service_write_in & ~beat_valid;
      port_last <= service_last_in;
      if (beat_valid) begin
        port_addr <= beat_addr;
        port_sample <= beat_sample;
      end else if (service_read_in | service_write_in) begin
        port_addr <= service_addr_in;
      end
    end
  end

  assign service_read_out = port_readout;
  assign service_write_out = port_clear;
  assign service_last_out = port_last;
  assign service_addr_out = port_addr;

  // Bank of this lane
  mpla_sram_2p_1024x32 u_bank (
    .clk     (clk),
    .a_ren   (port_accumulate | port_readout),
    .a_wen   (port_clear),
    .a_addr  (port_addr),
    .a_wdata (32'd0),
    .a_rdata (bank_word),
    .b_wen   (result_valid),
    .b_addr  (result_addr),
    .b_wdata (result_word)
  );

  // Follow the read and find younger results for the same bin.
  // The macro has no conflict handling, so a read misses the results of the
  // three samples before it; their addresses are compared here, a cycle early.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_accumulate <= 1'b0;
      access_readout <= 1'b0;
      access_last <= 1'b0;
      access_addr <= 10'd0;
      access_sample <= 12'd0;
      add_accumulate <= 1'b0;
      add_readout <= 1'b0;
      add_last <= 1'b0;
      add_addr <= 10'd0;
      add_sample <= 12'd0;
      hit_result <= 1'b0;
      hit_bypass1 <= 1'b0;
      hit_bypass2 <= 1'b0;
    end else begin
      access_accumulate <= port_accumulate;
      access_readout <= port_readout;
      access_last <= port_last;
      access_addr <= port_addr;
      access_sample <= port_sample;
      add_accumulate <= access_accumulate;
      add_readout <= access_readout;
      add_last <= access_last;
      add_addr <= access_addr;
      add_sample <= access_sample;
      hit_result <= access_accumulate & add_accumulate & (access_addr == add_addr);
      hit_bypass1 <= access_accumulate & result_valid & (access_addr == result_addr);
      hit_bypass2 <= access_accumulate & bypass1_valid & (access_addr == bypass1_addr);
    end
  end

  // Register the read data at the macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= 32'd0;
    else
      read_word <= bank_word;
  end

  // Take the youngest copy of the bin
  assign old_word = hit_result ? result_word :
                    hit_bypass1 ? bypass1_word :
                    hit_bypass2 ? bypass2_word :
                    read_word;

  // Add the sample unless the count is at its limit
  assign full = &old_word[31:22];
  assign new_sum = old_word[21:0] + {10'd0, add_sample};
  assign new_count = old_word[31:22] + 10'd1;
  assign new_word = full ? old_word : {new_count, new_sum};

  // Write the result, or zero for a clear through port B
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_addr <= 10'd0;
      result_word <= 32'd0;
      saturated <= 1'b0;
    end else begin
      result_valid <= add_accumulate | port_clear;
      saturated <= add_accumulate & full;
      if (add_accumulate) begin
        result_addr <= add_addr;
        result_word <= new_word;
      end else if (port_clear) begin
        result_addr <= {1'b1, port_addr[8:0]};
        result_word <= 32'd0;
      end
    end
  end

  // Keep the two results that the macro has not yet shown
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass1_valid <= 1'b0;
      bypass1_addr <= 10'd0;
      bypass1_word <= 32'd0;
      bypass2_word <= 32'd0;
    end else begin
      bypass1_valid <= result_valid;
      if (result_valid) begin
        bypass1_addr <= result_addr;
        bypass1_word <= result_word;
      end
      if (bypass1_valid)
        bypass2_word <= bypass1_word;
    end
  end

  // Merge this lane into the record coming from the west
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_last <= 1'b0;
      merge_addr <= 10'd0;
      merge_sum <= 24'd0;
      merge_count <= 12'd0;
    end else begin
      merge_valid <= add_readout;
      if (add_readout) begin
        merge_last <= add_last;
        merge_addr <= add_addr;
        merge_sum <= merge_sum_in + {2'd0, read_word[21:0]};
        merge_count <= merge_count_in + {2'd0, read_word[31:22]};
      end
    end
  end

  assign accumulate_busy = port_accumulate | port_clear | access_accumulate | add_accumulate | result_valid;
  assign read_busy = port_readout | access_readout | add_readout | merge_valid;

endmodule
