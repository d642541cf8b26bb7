// Waveform predictor

module predictor (
  input         clk,
  input         rst_n,
  input         start,
  input  [1:0]  start_channel,
  input  [2:0]  start_phase,
  input  [8:0]  start_length,
  output        busy,
  output        coef_loading,
  output        dropped,
  output        coef_rd_en,
  output [8:0]  coef_rd_addr,
  input  [31:0] coef_rd_data,
  input         fifo_up,
  input  [4:0]  fifo_words,
  input  [31:0] fifo_data,
  output        fifo_pop,
  output        fifo_hold,
  output        pkt_valid,
  input         pkt_ready,
  output [31:0] pkt_data,
  output        pkt_last
);

  localparam [2:0] ST_IDLE   = 3'd0;
  localparam [2:0] ST_LOAD   = 3'd1;
  localparam [2:0] ST_WAIT   = 3'd2;
  localparam [2:0] ST_FETCH  = 3'd3;
  localparam [2:0] ST_STREAM = 3'd4;
  localparam [2:0] ST_DRAIN  = 3'd5;

  reg  [2:0]  state_q;
  reg  [1:0]  channel_q;
  reg  [2:0]  phase_q;
  reg  [8:0]  length_q;
  reg  [3:0]  load_count_q;
  reg  [31:0] coef_q [0:8];
  reg  [4:0]  words_left_q;
  reg  [9:0]  bits_left_q;
  reg  [4:0]  bit_count_q;
  reg  [31:0] current_q;
  reg  [31:0] next_q;
  reg         next_valid_q;
  reg         hold_q;
  reg         header_due_q;
  reg         dropped_q;

  reg  [7:0]  history_q;
  reg         a_valid_q;
  reg         a_last_q;
  reg  [31:0] sum0_q;
  reg  [31:0] sum1_q;
  reg  [31:0] sum2_q;
  reg         b_valid_q;
  reg         b_last_q;
  reg  [31:0] out_data_q;
  reg         out_valid_q;
  reg         out_last_q;

  wire [4:0]  words_needed;
  wire        advance;
  wire        inject_bit;
  wire        inject_header;
  wire        inject_error;
  wire [31:0] header;
  wire [31:0] error_header;
  wire        first_pop;
  wire        prefetch_pop;
  wire [31:0] term0;
  wire [31:0] term1;
  wire [31:0] term2;
  wire [31:0] term3;
  wire [31:0] term4;
  wire [31:0] term5;
  wire [31:0] term6;
  wire [31:0] term7;

  assign words_needed = {1'b0, length_q[8:5]} + 5'd1;
  assign advance = !out_valid_q || pkt_ready;
  assign inject_bit = state_q == ST_STREAM && advance && bits_left_q != 10'd0;
  assign inject_header = state_q == ST_STREAM && advance && header_due_q;
  assign inject_error = state_q == ST_WAIT && !fifo_up && advance;
  assign header = {4'd3, channel_q, phase_q, 1'b0, 1'b0, 5'd0, 6'd0, {1'b0, length_q} + 10'd1};
  assign error_header = {4'd3, channel_q, phase_q, 1'b0, 1'b1, 5'd0, 16'd0};

  // read the coefficient set
  assign coef_rd_en = state_q == ST_LOAD && load_count_q != 4'd9;
  assign coef_rd_addr = {channel_q, phase_q, load_count_q};

  always @(posedge clk) begin
    if (state_q == ST_LOAD && load_count_q != 4'd0) begin
      coef_q[load_count_q - 4'd1] <= coef_rd_data;
    end
  end

  // take pattern words, the first one before the header and the rest ahead of use
  assign first_pop = state_q == ST_FETCH;
  assign prefetch_pop = state_q == ST_STREAM && !next_valid_q && words_left_q != 5'd0;

  // step the prediction
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
      channel_q <= 2'd0;
      phase_q <= 3'd0;
      length_q <= 9'd0;
      load_count_q <= 4'd0;
      words_left_q <= 5'd0;
      bits_left_q <= 10'd0;
      bit_count_q <= 5'd0;
      current_q <= 32'd0;
      next_q <= 32'd0;
      next_valid_q <= 1'b0;
      hold_q <= 1'b0;
      header_due_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= 1'b0;
      case (state_q)
        ST_IDLE: begin
          load_count_q <= 4'd0;
          if (start) begin
            channel_q <= start_channel;
            phase_q <= start_phase;
            length_q <= start_length;
            state_q <= ST_LOAD;
          end
        end
        ST_LOAD: begin
          load_count_q <= load_count_q + 4'd1;
          if (load_count_q == 4'd9) begin
            words_left_q <= words_needed;
            bits_left_q <= {1'b0, length_q} + 10'd1;
            state_q <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (inject_error) begin
            dropped_q <= 1'b1;
            state_q <= ST_DRAIN;
          end else if (fifo_up && fifo_words >= words_needed) begin
            hold_q <= 1'b1;
            state_q <= ST_FETCH;
          end
        end
        ST_FETCH: begin
          current_q <= fifo_data;
          bit_count_q <= 5'd0;
          next_valid_q <= 1'b0;
          words_left_q <= words_left_q - 5'd1;
          hold_q <= words_left_q != 5'd1;
          header_due_q <= 1'b1;
          state_q <= ST_STREAM;
        end
        ST_STREAM: begin
          if (prefetch_pop) begin
            next_q <= fifo_data;
            next_valid_q <= 1'b1;
            words_left_q <= words_left_q - 5'd1;
            hold_q <= words_left_q != 5'd1;
          end
          if (inject_header) begin
            header_due_q <= 1'b0;
          end
          if (inject_bit) begin
            bits_left_q <= bits_left_q - 10'd1;
            bit_count_q <= bit_count_q + 5'd1;
            if (bit_count_q == 5'd31) begin
              current_q <= next_q;
              next_valid_q <= 1'b0;
            end else begin
              current_q <= {1'b0, current_q[31:1]};
            end
            if (bits_left_q == 10'd1) begin
              state_q <= ST_DRAIN;
            end
          end
        end
        ST_DRAIN: begin
          if (out_valid_q && out_last_q && pkt_ready) begin
            state_q <= ST_IDLE;
          end
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  // form the taps of the current history
  assign term0 = history_q[0] ? coef_q[0] : 32'd0;
  assign term1 = history_q[1] ? coef_q[1] : 32'd0;
  assign term2 = history_q[2] ? coef_q[2] : 32'd0;
  assign term3 = history_q[3] ? coef_q[3] : 32'd0;
  assign term4 = history_q[4] ? coef_q[4] : 32'd0;
  assign term5 = history_q[5] ? coef_q[5] : 32'd0;
  assign term6 = history_q[6] ? coef_q[6] : 32'd0;
  assign term7 = history_q[7] ? coef_q[7] : 32'd0;

  // run the adder pipeline, stalled as a whole by the stream
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= 8'd0;
      a_valid_q <= 1'b0;
      a_last_q <= 1'b0;
      sum0_q <= 32'd0;
      sum1_q <= 32'd0;
      sum2_q <= 32'd0;
      b_valid_q <= 1'b0;
      b_last_q <= 1'b0;
      out_data_q <= 32'd0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (state_q == ST_LOAD) begin
      history_q <= 8'd0;
    end else if (advance) begin
      if (inject_bit) begin
        history_q <= {history_q[6:0], current_q[0]};
      end
      a_valid_q <= inject_bit;
      a_last_q <= inject_bit && bits_left_q == 10'd1;
      if (inject_header || inject_error) begin
        sum0_q <= inject_error ? error_header : header;
        sum1_q <= 32'd0;
        sum2_q <= 32'd0;
        b_valid_q <= 1'b1;
        b_last_q <= inject_error;
      end else begin
        sum0_q <= term0 + term1 + term2;
        sum1_q <= term3 + term4 + term5;
        sum2_q <= term6 + term7 + coef_q[8];
        b_valid_q <= a_valid_q;
        b_last_q <= a_last_q;
      end
      out_data_q <= sum0_q + sum1_q + sum2_q;
      out_valid_q <= b_valid_q;
      out_last_q <= b_last_q;
    end
  end

  assign busy = state_q != ST_IDLE;
  assign coef_loading = state_q == ST_LOAD;
  assign dropped = dropped_q;
  assign fifo_pop = first_pop || prefetch_pop;
  assign fifo_hold = hold_q;
  assign pkt_valid = out_valid_q;
  assign pkt_data = out_data_q;
  assign pkt_last = out_last_q;

endmodule
