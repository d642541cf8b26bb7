// Register bridge to the core clock

module apb_core_bridge (
  input         pclk,
  input         prst_n,
  input         req,
  input  [2:0]  req_code,
  input  [1:0]  req_channel,
  input  [13:0] req_data,
  output        done,
  output        error,
  output [31:0] rdata,
  input         core_clk,
  input         core_rst_n,
  input         solver_busy,
  input         solver_aborted,
  input         predictor_busy,
  input         readout_busy,
  input         fit_open,
  input         readout_aborted,
  input         predictor_dropped,
  input  [31:0] valid_flags,
  input  [31:0] fit_cycles,
  input  [3:0]  rd_up,
  output        predict_start,
  output [1:0]  predict_channel,
  output [2:0]  predict_phase,
  output [8:0]  predict_length,
  output        job_start,
  output        job_fit,
  output [1:0]  job_channel,
  output [2:0]  job_phase,
  output        job_all
);

  localparam [2:0] CORE_STAT  = 3'd0;
  localparam [2:0] FIT_VALID  = 3'd1;
  localparam [2:0] FIT_CYCLES = 3'd2;
  localparam [2:0] PRED_CTRL  = 3'd3;
  localparam [2:0] CH_READ    = 3'd4;
  localparam [2:0] CH_FIT     = 3'd5;

  // register side
  wire        pclk_flag;
  wire        pclk_ack;
  wire        pclk_up;
  wire        core_down;
  wire        answer_seen;
  reg         request_toggle_q;
  reg  [18:0] payload_q;
  reg         pending_q;
  reg         waiting_q;
  wire        send;
  wire        fail;
  wire        answered;

  // core side
  wire        core_flag;
  wire        core_ack;
  wire        core_up;
  wire        pclk_down_unused;
  wire        request_seen;
  reg         answer_toggle_q;
  reg         answer_error_q;
  reg  [31:0] answer_data_q;
  reg         aborted_q;
  reg         predict_start_q;
  reg         job_start_q;
  reg         job_fit_q;
  reg  [1:0]  job_channel_q;
  reg  [13:0] job_data_q;
  wire        new_request;
  wire [2:0]  code;
  wire [1:0]  channel;
  wire [13:0] data;
  wire [4:0]  flag_index;
  reg         accept;
  reg  [31:0] answer;

  // track the core side from the register side
  crossing_link u_pclk_link (
    .clk       (pclk),
    .rst_n     (prst_n),
    .quiet     (1'b1),
    .peer_flag (core_flag),
    .peer_ack  (core_ack),
    .flag      (pclk_flag),
    .ack       (pclk_ack),
    .up        (pclk_up),
    .peer_down (core_down)
  );

  mpla_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_answer_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (answer_toggle_q),
    .q     (answer_seen)
  );

  // send a request, or fail it at once while the core side is down
  assign send = (req || waiting_q) && pclk_up;
  assign fail = (req || waiting_q) && !pclk_up && core_down;
  assign answered = answer_seen == request_toggle_q;

  // The core side decodes the payload when the request toggle reaches it, so
  // the payload has no reset: presetn must not change it under that decode.
  always @(posedge pclk) begin
    if (req) begin
      payload_q <= {req_code, req_channel, req_data};
    end
  end

  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      request_toggle_q <= 1'b0;
      pending_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (send) begin
        request_toggle_q <= !request_toggle_q;
        pending_q <= 1'b1;
        waiting_q <= 1'b0;
      end else begin
        if (!pclk_up) begin
          request_toggle_q <= 1'b0;
        end
        if (fail) begin
          waiting_q <= 1'b0;
        end else if (req) begin
          waiting_q <= 1'b1;
        end
        if (pending_q && (!pclk_up || answered)) begin
          pending_q <= 1'b0;
        end
      end
    end
  end

  assign done = fail || (pending_q && (!pclk_up || answered));
  assign error = !(pending_q && pclk_up) || answer_error_q;
  assign rdata = (pending_q && pclk_up) ? answer_data_q : 32'd0;

  // track the register side from the core side
  crossing_link u_core_link (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .quiet     (1'b1),
    .peer_flag (pclk_flag),
    .peer_ack  (pclk_ack),
    .flag      (core_flag),
    .ack       (core_ack),
    .up        (core_up),
    .peer_down (pclk_down_unused)
  );

  mpla_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle_q),
    .q     (request_seen)
  );

  // decode a request against the core busy rules
  assign new_request = core_up && request_seen != answer_toggle_q;
  assign code = payload_q[18:16];
  assign channel = payload_q[15:14];
  assign data = payload_q[13:0];
  assign flag_index = {data[1:0], data[4:2]};

  always @(*) begin
    accept = 1'b1;
    answer = 32'd0;
    case (code)
      CORE_STAT: begin
        answer = {27'd0, aborted_q, readout_busy, predictor_busy, solver_aborted, solver_busy};
      end
      FIT_VALID: begin
        answer = valid_flags;
      end
      FIT_CYCLES: begin
        answer = fit_cycles;
      end
      PRED_CTRL: begin
        accept = valid_flags[flag_index] && !predictor_busy && !solver_busy && !fit_open;
      end
      CH_READ: begin
        accept = !readout_busy && rd_up[channel];
      end
      CH_FIT: begin
        accept = !readout_busy && !solver_busy && rd_up[channel];
      end
      default: begin
        accept = 1'b0;
      end
    endcase
  end

  // The register side takes the answer when the answer toggle reaches it,
  // which can be after core_rst_n has fallen, so the answer has no reset: it
  // holds the core side's own answer to the request until the next one.
  always @(posedge core_clk) begin
    if (new_request) begin
      answer_error_q <= !accept;
      answer_data_q <= accept ? answer : 32'd0;
    end
  end

  // answer and start the job
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer_toggle_q <= 1'b0;
      predict_start_q <= 1'b0;
      job_start_q <= 1'b0;
      job_fit_q <= 1'b0;
      job_channel_q <= 2'd0;
      job_data_q <= 14'd0;
    end else begin
      predict_start_q <= 1'b0;
      job_start_q <= 1'b0;
      if (!core_up) begin
        answer_toggle_q <= 1'b0;
      end else if (new_request) begin
        answer_toggle_q <= request_seen;
        predict_start_q <= accept && code == PRED_CTRL;
        job_start_q <= accept && (code == CH_READ || code == CH_FIT);
        job_fit_q <= code == CH_FIT;
        job_channel_q <= channel;
        job_data_q <= data;
      end
    end
  end

  // keep the aborted-packet flag until it is read
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aborted_q <= 1'b0;
    end else if (readout_aborted || predictor_dropped) begin
      aborted_q <= 1'b1;
    end else if (new_request && code == CORE_STAT) begin
      aborted_q <= 1'b0;
    end
  end

  assign predict_start = predict_start_q;
  assign predict_channel = job_data_q[1:0];
  assign predict_phase = job_data_q[4:2];
  assign predict_length = job_data_q[13:5];
  assign job_start = job_start_q;
  assign job_fit = job_fit_q;
  assign job_channel = job_channel_q;
  assign job_phase = job_data_q[2:0];
  assign job_all = job_data_q[3] && !job_fit_q;

endmodule
