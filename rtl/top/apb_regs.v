// APB register block

module apb_regs (
  input         clk,
  input         rst_n,
  input  [11:0] paddr,
  input         psel,
  input         penable,
  input         pwrite,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  output [19:0] ch_command,
  input  [35:0] ch_status,
  output [91:0] ch_step,
  output [91:0] ch_offset,
  output        fifo_push,
  output [31:0] fifo_data,
  input         fifo_up,
  input  [4:0]  fifo_words,
  output        core_req,
  output [2:0]  core_code,
  output [1:0]  core_channel,
  output [13:0] core_data,
  input         core_done,
  input         core_error,
  input  [31:0] core_rdata
);

  localparam [31:0] ID_VALUE    = 32'h504C_4101;
  localparam [22:0] POSITION_MOD = 23'h7F_0000;

  localparam [1:0] CMD_STOP = 2'd0;
  localparam [1:0] CMD_HOLD = 2'd2;

  localparam [2:0] CORE_STAT  = 3'd0;
  localparam [2:0] FIT_VALID  = 3'd1;
  localparam [2:0] FIT_CYCLES = 3'd2;
  localparam [2:0] PRED_CTRL  = 3'd3;
  localparam [2:0] CH_READ    = 3'd4;
  localparam [2:0] CH_FIT     = 3'd5;

  reg         pready_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;
  reg         wait_q;
  reg         commit_q;
  reg  [7:0]  command_q;
  reg  [11:0] count_q;
  reg  [11:0] sequence_q;
  wire [2:0]  count_next;
  reg  [91:0] step_q;
  reg  [91:0] offset_q;
  wire [35:0] status_sync;
  reg  [35:0] status_prev_q;
  reg  [35:0] status_q;
  reg  [1:0]  settle_q;
  integer     i;

  wire [1:0]  byte_offset_unused;
  wire        access;
  wire        complete;
  wire        is_global;
  wire        is_channel;
  wire [1:0]  channel;
  wire [5:0]  global_index;
  wire [2:0]  channel_index;
  wire [1:0]  command_sel;
  wire [2:0]  sequence_sel;
  wire [8:0]  status_sel;
  wire        stopped_ok;
  wire        hold_ok;
  wire [22:0] value;
  reg  [31:0] read_data;
  reg         refuse;
  reg         to_core;
  reg  [2:0]  code;

  // decode the address, ignoring the byte offset
  assign byte_offset_unused = paddr[1:0];
  assign access = psel && !pready_q && !wait_q;
  assign complete = psel && penable && pready_q;
  assign is_global = paddr[11:8] == 4'h0;
  assign is_channel = paddr[11:8] == 4'h1 && !paddr[7];
  assign channel = paddr[6:5];
  assign global_index = paddr[7:2];
  assign channel_index = paddr[4:2];
  assign value = pwdata[22:0];

  // check the channel guards against own command and reported status
  // The status must also echo the Gray-coded count of CH_CMD writes, so that a
  // status from before the last write is never taken for its answer.
  assign command_sel = command_q[channel*2 +: 2];
  assign sequence_sel = sequence_q[channel*3 +: 3];
  assign status_sel = status_q[channel*9 +: 9];
  assign stopped_ok = command_sel == CMD_STOP && status_sel[1:0] == 2'd0 && status_sel[3:2] == CMD_STOP
                      && status_sel[8:6] == sequence_sel;
  assign hold_ok = command_sel == CMD_HOLD && status_sel[1:0] == 2'd2 && status_sel[3:2] == CMD_HOLD
                   && status_sel[8:6] == sequence_sel;

  // answer or forward the access
  always @(*) begin
    read_data = 32'd0;
    refuse = 1'b1;
    to_core = 1'b0;
    code = CORE_STAT;
    if (is_global) begin
      case (global_index)
        6'd0: begin
          refuse = pwrite;
          read_data = ID_VALUE;
        end
        6'd1: begin
          to_core = !pwrite;
          code = CORE_STAT;
        end
        6'd2: begin
          to_core = !pwrite;
          code = FIT_VALID;
        end
        6'd3: begin
          to_core = !pwrite;
          code = FIT_CYCLES;
        end
        6'd4: begin
          to_core = pwrite;
          code = PRED_CTRL;
        end
        6'd5: begin
          refuse = !pwrite || !fifo_up || fifo_words[4];
        end
        6'd6: begin
          refuse = pwrite;
          read_data = {26'd0, fifo_up, fifo_words};
        end
        default: begin
          refuse = 1'b1;
        end
      endcase
    end else if (is_channel) begin
      case (channel_index)
        3'd0: begin
          refuse = pwrite && pwdata[1:0] == 2'd3;
          read_data = {30'd0, command_sel};
        end
        3'd1: begin
          refuse = pwrite;
          read_data = {26'd0, status_sel[5:0]};
        end
        3'd2: begin
          refuse = pwrite && (!stopped_ok || value == 23'd0 || value >= POSITION_MOD);
          read_data = {9'd0, step_q[channel*23 +: 23]};
        end
        3'd3: begin
          refuse = pwrite && (!stopped_ok || value >= POSITION_MOD);
          read_data = {9'd0, offset_q[channel*23 +: 23]};
        end
        3'd4: begin
          to_core = pwrite && hold_ok;
          code = CH_READ;
        end
        3'd5: begin
          to_core = pwrite && hold_ok;
          code = CH_FIT;
        end
        default: begin
          refuse = 1'b1;
        end
      endcase
    end
  end

  assign core_req = access && to_core;
  assign core_code = code;
  assign core_channel = channel;
  assign core_data = pwdata[13:0];

  // register the response for the access phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      wait_q <= 1'b0;
      commit_q <= 1'b0;
    end else if (complete) begin
      pready_q <= 1'b0;
      commit_q <= 1'b0;
    end else if (access && to_core) begin
      if (core_done) begin
        pready_q <= 1'b1;
        pslverr_q <= core_error;
        prdata_q <= core_error ? 32'd0 : core_rdata;
      end else begin
        wait_q <= 1'b1;
      end
    end else if (access) begin
      pready_q <= 1'b1;
      pslverr_q <= refuse;
      prdata_q <= (refuse || pwrite) ? 32'd0 : read_data;
      commit_q <= pwrite && !refuse;
    end else if (wait_q && core_done) begin
      wait_q <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= core_error;
      prdata_q <= core_error ? 32'd0 : core_rdata;
    end
  end

  // write the channel registers when the access completes
  assign count_next = count_q[channel*3 +: 3] + 3'd1;

  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : channel_slot
      wire write_slot;

      assign write_slot = complete && commit_q && is_channel && channel == slot;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          command_q[slot*2 +: 2] <= 2'd0;
          count_q[slot*3 +: 3] <= 3'd0;
          sequence_q[slot*3 +: 3] <= 3'd0;
          step_q[slot*23 +: 23] <= 23'd1;
          offset_q[slot*23 +: 23] <= 23'd0;
        end else if (write_slot) begin
          case (channel_index)
            3'd0: begin
              command_q[slot*2 +: 2] <= pwdata[1:0];
              count_q[slot*3 +: 3] <= count_next;
              sequence_q[slot*3 +: 3] <= count_next ^ {1'b0, count_next[2:1]};
            end
            3'd2: begin
              step_q[slot*23 +: 23] <= value;
            end
            3'd3: begin
              offset_q[slot*23 +: 23] <= value;
            end
            default: begin
            end
          endcase
        end
      end
    end
  endgenerate

  // push pattern words
  assign fifo_push = complete && commit_q && is_global && global_index == 6'd5;
  assign fifo_data = pwdata;

  // synchronize channel status
  mpla_sync #(
    .WIDTH  (36),
    .STAGES (2)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ch_status),
    .q     (status_sync)
  );

  // take a status only when two successive samples agree
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_prev_q <= 36'd0;
      settle_q <= 2'd0;
    end else begin
      status_prev_q <= status_sync;
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= {4{9'b0_0000_0011}};
    end else if (settle_q == 2'd3) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (status_sync[i*9 +: 9] == status_prev_q[i*9 +: 9]) begin
          status_q[i*9 +: 9] <= status_sync[i*9 +: 9];
        end
      end
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign ch_command = {sequence_q[11:9], command_q[7:6], sequence_q[8:6], command_q[5:4],
                       sequence_q[5:3], command_q[3:2], sequence_q[2:0], command_q[1:0]};
  assign ch_step = step_q;
  assign ch_offset = offset_q;

endmodule
