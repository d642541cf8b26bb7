// Pulse-response solver

module rls_solver #(
  parameter NUM_MULT = 1
) (
  input         core_clk,
  input         core_rst_n,
  input         test_mode,
  input         start,
  input  [1:0]  start_channel,
  input  [2:0]  start_phase,
  input         rec_valid,
  output        rec_ready,
  input  [23:0] rec_sum,
  input  [11:0] rec_count,
  input  [6:0]  rec_bin,
  input         rec_last,
  input         abort,
  output        busy,
  output        last_aborted,
  output [31:0] valid_flags,
  output [31:0] fit_cycles,
  input         coef_rd_en,
  input  [8:0]  coef_rd_addr,
  output [31:0] coef_rd_data,
  output        pkt_valid,
  input         pkt_ready,
  output [31:0] pkt_data,
  output        pkt_last
);

  localparam [2:0] S_IDLE = 3'd0;
  localparam [2:0] S_SOLVE = 3'd1;
  localparam [2:0] S_WRITE = 3'd2;
  localparam [2:0] S_HEADER = 3'd3;
  localparam [2:0] S_PAYLOAD = 3'd4;
  localparam [2:0] S_ERROR = 3'd5;

  reg  [2:0]  state;
  reg  [1:0]  channel;
  reg  [2:0]  phase;
  reg  [3:0]  index;
  reg         aborted;
  reg  [31:0] valid_q;
  reg  [31:0] fit_cycles_q;
  reg  [31:0] cycle_count;
  reg         counting;

  wire        fit_start;
  wire        fit_abort;
  wire        last_write;
  wire [4:0]  flag_index;
  wire [31:0] cycle_next;

  wire         record_taken;
  wire [126:0] bin_filled;
  wire [6:0]   bins_done;
  wire         average_request;
  wire [6:0]   average_bin;
  wire [31:0]  average_word;
  wire         scratch_read;
  wire [6:0]   scratch_bin;
  wire [31:0]  scratch_data;
  wire [31:0]  coef_word;
  wire         engine_done;

  wire         scratch_en;
  wire         coef_en;
  wire         coef_wen;
  wire [8:0]   coef_addr;
  reg  [31:0]  packet_word;

  assign fit_start = start && (state == S_IDLE);
  assign fit_abort = abort && ((state == S_SOLVE) || (state == S_WRITE));
  assign last_write = (state == S_WRITE) && (index == 4'd8);
  assign flag_index = {channel, phase};

  // Run a fit from start to its packet
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= S_IDLE;
      channel <= 2'd0;
      phase <= 3'd0;
      index <= 4'd0;
    end else if (fit_start) begin
      state <= S_SOLVE;
      channel <= start_channel;
      phase <= start_phase;
    end else if (fit_abort) begin
      state <= S_ERROR;
    end else begin
      case (state)
        S_SOLVE: begin
          if (engine_done) begin
            state <= S_WRITE;
            index <= 4'd0;
          end
        end
        S_WRITE: begin
          if (index == 4'd8) begin
            state <= S_HEADER;
          end else begin
            index <= index + 4'd1;
          end
        end
        S_HEADER: begin
          if (pkt_ready) begin
            state <= S_PAYLOAD;
            index <= 4'd0;
          end
        end
        S_PAYLOAD: begin
          if (pkt_ready && (index == 4'd8)) begin
            state <= S_IDLE;
          end else if (pkt_ready) begin
            index <= index + 4'd1;
          end
        end
        S_ERROR: begin
          if (pkt_ready) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Track the abort status
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aborted <= 1'b0;
    end else if (fit_start) begin
      aborted <= 1'b0;
    end else if (fit_abort) begin
      aborted <= 1'b1;
    end
  end

  // Clear a valid flag at the start of its fit and set it with the last coefficient write
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= 32'd0;
    end else if (fit_start) begin
      valid_q[{start_channel, start_phase}] <= 1'b0;
    end else if (last_write && !abort) begin
      valid_q[flag_index] <= 1'b1;
    end
  end

  // Count cycles from the first record to the last coefficient write
  assign cycle_next = cycle_count + 32'd1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counting <= 1'b0;
      cycle_count <= 32'd0;
      fit_cycles_q <= 32'd0;
    end else if (fit_start || fit_abort) begin
      counting <= 1'b0;
      cycle_count <= 32'd0;
    end else if (last_write) begin
      counting <= 1'b0;
      fit_cycles_q <= cycle_next;
    end else if (counting) begin
      cycle_count <= cycle_next;
    end else if (record_taken) begin
      counting <= 1'b1;
    end
  end

  rls_intake u_intake (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (fit_start),
    .flush         (fit_abort),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_sum       (rec_sum),
    .rec_count     (rec_count),
    .rec_bin       (rec_bin),
    .rec_last      (rec_last),
    .taken         (record_taken),
    .write_grant   (!scratch_read),
    .write_request (average_request),
    .write_bin     (average_bin),
    .write_average (average_word),
    .bin_filled    (bin_filled),
    .bins_done     (bins_done)
  );

  rls_engine #(
    .NUM_MULT (NUM_MULT)
  ) u_engine (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (fit_start),
    .flush        (fit_abort),
    .bin_filled   (bin_filled),
    .bins_done    (bins_done),
    .scratch_read (scratch_read),
    .scratch_bin  (scratch_bin),
    .scratch_data (scratch_data),
    .coef_index   (index),
    .coef_word    (coef_word),
    .done         (engine_done)
  );

  // Hold both macros idle in test mode, so that scan shift does not reach their contents
  assign scratch_en = (scratch_read || average_request) && !test_mode;

  // Averages by bin, the engine's read before the intake's write
  mpla_sram_1p_256x32 u_scratch (
    .clk   (core_clk),
    .en    (scratch_en),
    .wen   (!scratch_read),
    .addr  (scratch_read ? {1'b0, scratch_bin} : {1'b0, average_bin}),
    .wdata (average_word),
    .rdata (scratch_data)
  );

  // Coefficient table, written by the fit and read by the predictor while the solver is idle
  assign coef_wen = (state == S_WRITE);
  assign coef_en = (coef_wen || (coef_rd_en && (state == S_IDLE))) && !test_mode;
  assign coef_addr = coef_wen ? {channel, phase, index} : coef_rd_addr;

  mpla_sram_1p_512x32 u_coef (
    .clk   (core_clk),
    .en    (coef_en),
    .wen   (coef_wen),
    .addr  (coef_addr),
    .wdata (coef_word),
    .rdata (coef_rd_data)
  );

  // Build packet words
  always @(*) begin
    packet_word = 32'd0;
    if (state == S_HEADER) begin
      packet_word = {4'd2, channel, phase, 7'd0, 16'd9};
    end
    if (state == S_PAYLOAD) begin
      packet_word = coef_word;
    end
    if (state == S_ERROR) begin
      packet_word = {4'd2, channel, phase, 1'b0, 1'b1, 5'd0, 16'd0};
    end
  end

  assign pkt_valid = (state == S_HEADER) || (state == S_PAYLOAD) || (state == S_ERROR);
  assign pkt_data = packet_word;
  assign pkt_last = (state == S_ERROR) || ((state == S_PAYLOAD) && (index == 4'd8));

  assign busy = (state != S_IDLE);
  assign last_aborted = aborted;
  assign valid_flags = valid_q;
  assign fit_cycles = fit_cycles_q;

endmodule
