// Readout and fit record sequencer

module readout (
  input         clk,
  input         rst_n,
  input         job_start,
  input         job_fit,
  input  [1:0]  job_channel,
  input  [2:0]  job_phase,
  input         job_all,
  output        busy,
  output        fit_open,
  output        aborted,
  input         coef_loading,
  input  [3:0]  rd_up,
  output [3:0]  rd_cmd_valid,
  output [2:0]  rd_cmd_phase,
  output        rd_cmd_all,
  input  [3:0]  rd_cmd_done,
  input  [3:0]  rd_cmd_refused,
  input  [3:0]  rd_rec_valid,
  output [3:0]  rd_rec_ready,
  input  [95:0] rd_rec_sum,
  input  [47:0] rd_rec_count,
  input  [27:0] rd_rec_bin,
  input  [11:0] rd_rec_phase,
  input  [3:0]  rd_rec_last,
  output        fit_start,
  output [1:0]  fit_channel,
  output [2:0]  fit_phase,
  output        fit_abort,
  output        rec_valid,
  input         rec_ready,
  output [23:0] rec_sum,
  output [11:0] rec_count,
  output [6:0]  rec_bin,
  output        rec_last,
  output        pkt_valid,
  input         pkt_ready,
  output [31:0] pkt_data,
  output        pkt_last
);

  localparam [2:0] ST_IDLE     = 3'd0;
  localparam [2:0] ST_FIT_WAIT = 3'd1;
  localparam [2:0] ST_COMMAND  = 3'd2;
  localparam [2:0] ST_HEADER   = 3'd3;
  localparam [2:0] ST_REFUSED  = 3'd4;
  localparam [2:0] ST_PAYLOAD  = 3'd5;
  localparam [2:0] ST_RECORDS  = 3'd6;
  localparam [2:0] ST_FINISH   = 3'd7;

  localparam integer RECORD_WIDTH = 47;

  reg  [2:0]  state_q;
  reg         fit_q;
  reg  [1:0]  channel_q;
  reg  [2:0]  phase_q;
  reg         all_q;
  reg  [10:0] words_left_q;
  reg         second_q;
  reg         dropped_q;
  reg  [14:0] second_word_q;
  reg         fit_start_q;
  reg         abort_q;
  reg         aborted_q;
  reg         out_valid_q;
  reg  [31:0] out_data_q;
  reg         out_last_q;

  wire        up_sel;
  wire        done_sel;
  wire        refused_sel;
  wire        gather;
  wire        record_in_valid;
  wire        record_in_ready;
  wire        record_space;
  wire        take;
  reg  [3:0]  up_q;
  wire [RECORD_WIDTH-1:0] record_in;
  wire        record_valid;
  wire        record_ready;
  wire [RECORD_WIDTH-1:0] record;
  wire        flush;
  wire        out_load;
  wire        fill;
  wire        word_ready;
  wire [31:0] header;
  wire [31:0] error_header;
  wire [31:0] first_word;
  wire        fit_taken;

  // select the partition of the job
  assign up_sel = rd_up[channel_q];
  assign done_sel = rd_cmd_done[channel_q];
  assign refused_sel = rd_cmd_refused[channel_q];

  assign rd_cmd_valid[0] = state_q == ST_COMMAND && channel_q == 2'd0;
  assign rd_cmd_valid[1] = state_q == ST_COMMAND && channel_q == 2'd1;
  assign rd_cmd_valid[2] = state_q == ST_COMMAND && channel_q == 2'd2;
  assign rd_cmd_valid[3] = state_q == ST_COMMAND && channel_q == 2'd3;
  assign rd_cmd_phase = phase_q;
  assign rd_cmd_all = all_q;

  // buffer records of the selected partition
  assign gather = (state_q == ST_PAYLOAD || state_q == ST_RECORDS) && up_sel && !dropped_q;
  assign record_in_valid = gather && rd_rec_valid[channel_q];
  assign record_in = {rd_rec_last[channel_q], rd_rec_phase[channel_q*3 +: 3], rd_rec_bin[channel_q*7 +: 7],
                      rd_rec_count[channel_q*12 +: 12], rd_rec_sum[channel_q*24 +: 24]};
  assign flush = state_q == ST_IDLE || !up_sel || dropped_q;

  // Give the partition its ready from the registered link state, so that no
  // path leaves a partition at rd_up and returns to it within one cycle. A
  // partition's record is valid only once rd_up has been high for a cycle,
  // so every transfer is the same as with the live rd_up.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      up_q <= 4'd0;
    else
      up_q <= rd_up;
  end

  assign take = (state_q == ST_PAYLOAD || state_q == ST_RECORDS) && up_q[channel_q] && !dropped_q && record_space;
  assign rd_rec_ready[0] = take && channel_q == 2'd0;
  assign rd_rec_ready[1] = take && channel_q == 2'd1;
  assign rd_rec_ready[2] = take && channel_q == 2'd2;
  assign rd_rec_ready[3] = take && channel_q == 2'd3;

  skid_buffer #(
    .WIDTH (RECORD_WIDTH)
  ) u_record_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (record_in_valid),
    .in_ready  (record_in_ready),
    .space     (record_space),
    .in_data   (record_in),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (record)
  );

  // hand fit records to the solver
  assign rec_valid = state_q == ST_RECORDS && record_valid && !flush;
  assign rec_sum = record[23:0];
  assign rec_count = record[35:24];
  assign rec_bin = record[42:36];
  assign rec_last = record[46];
  assign fit_taken = rec_valid && rec_ready && rec_last;

  // form packet words
  assign header = {4'd1, channel_q, all_q ? 3'd0 : phase_q, all_q, 1'b0, 5'd0, all_q ? 16'd2032 : 16'd254};
  assign error_header = {4'd1, channel_q, all_q ? 3'd0 : phase_q, all_q, 1'b1, 5'd0, 16'd0};
  assign first_word = {1'b0, record[42:36], record[23:0]};
  assign out_load = !out_valid_q || pkt_ready;
  assign fill = dropped_q || !up_sel;
  assign word_ready = fill || second_q || record_valid;
  assign record_ready = (state_q == ST_RECORDS && rec_ready)
                        || (state_q == ST_PAYLOAD && out_load && !fill && !second_q);

  // step the job
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
      fit_q <= 1'b0;
      channel_q <= 2'd0;
      phase_q <= 3'd0;
      all_q <= 1'b0;
      words_left_q <= 11'd0;
      second_q <= 1'b0;
      dropped_q <= 1'b0;
      second_word_q <= 15'd0;
      fit_start_q <= 1'b0;
      abort_q <= 1'b0;
      aborted_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_data_q <= 32'd0;
      out_last_q <= 1'b0;
    end else begin
      fit_start_q <= 1'b0;
      abort_q <= 1'b0;
      aborted_q <= 1'b0;
      if (out_load) begin
        out_valid_q <= 1'b0;
      end
      case (state_q)
        ST_IDLE: begin
          dropped_q <= 1'b0;
          second_q <= 1'b0;
          if (job_start) begin
            fit_q <= job_fit;
            channel_q <= job_channel;
            phase_q <= job_phase;
            all_q <= job_all;
            state_q <= job_fit ? ST_FIT_WAIT : ST_COMMAND;
          end
        end
        ST_FIT_WAIT: begin
          if (!coef_loading) begin
            fit_start_q <= 1'b1;
            state_q <= ST_COMMAND;
          end
        end
        ST_COMMAND: begin
          if (!up_sel || (done_sel && refused_sel)) begin
            aborted_q <= 1'b1;
            abort_q <= fit_q;
            state_q <= fit_q ? ST_IDLE : ST_REFUSED;
          end else if (done_sel) begin
            state_q <= fit_q ? ST_RECORDS : ST_HEADER;
          end
        end
        ST_HEADER: begin
          if (!up_sel) begin
            aborted_q <= 1'b1;
            state_q <= ST_REFUSED;
          end else if (out_load) begin
            out_valid_q <= 1'b1;
            out_data_q <= header;
            out_last_q <= 1'b0;
            words_left_q <= all_q ? 11'd2032 : 11'd254;
            state_q <= ST_PAYLOAD;
          end
        end
        ST_REFUSED: begin
          if (out_load) begin
            out_valid_q <= 1'b1;
            out_data_q <= error_header;
            out_last_q <= 1'b1;
            state_q <= ST_FINISH;
          end
        end
        ST_PAYLOAD: begin
          if (!up_sel && !dropped_q) begin
            dropped_q <= 1'b1;
            aborted_q <= 1'b1;
          end
          if (out_load && word_ready) begin
            out_valid_q <= 1'b1;
            out_last_q <= words_left_q == 11'd1;
            words_left_q <= words_left_q - 11'd1;
            if (fill) begin
              out_data_q <= 32'hFFFF_FFFF;
            end else if (second_q) begin
              out_data_q <= {17'd0, second_word_q};
            end else begin
              out_data_q <= first_word;
              second_word_q <= {record[45:43], record[35:24]};
            end
            second_q <= !second_q;
            if (words_left_q == 11'd1) begin
              state_q <= ST_FINISH;
            end
          end
        end
        ST_RECORDS: begin
          if (!up_sel) begin
            abort_q <= 1'b1;
            aborted_q <= 1'b1;
            state_q <= ST_IDLE;
          end else if (fit_taken) begin
            state_q <= ST_IDLE;
          end
        end
        ST_FINISH: begin
          if (!out_valid_q || pkt_ready) begin
            state_q <= ST_IDLE;
          end
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  assign busy = state_q != ST_IDLE;
  assign fit_open = busy && fit_q;
  assign aborted = aborted_q;
  assign fit_start = fit_start_q;
  assign fit_channel = channel_q;
  assign fit_phase = phase_q;
  assign fit_abort = abort_q;
  assign pkt_valid = out_valid_q;
  assign pkt_data = out_data_q;
  assign pkt_last = out_last_q;

endmodule
