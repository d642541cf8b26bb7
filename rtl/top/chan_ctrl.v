// Channel clock and reset controller

module chan_ctrl (
  input        clk,
  input        presetn,
  input        test_mode,
  input  [4:0] command,
  output [8:0] status,
  output       ch_clk,
  output       ch_rst_n,
  output       run,
  output       clear,
  input        idle,
  input        busy,
  input        sts_sat,
  input        sts_locked
);

  localparam [1:0] CMD_RUN  = 2'd1;
  localparam [1:0] CMD_HOLD = 2'd2;

  localparam [3:0] ST_INIT     = 4'd0;
  localparam [3:0] ST_CLEAR    = 4'd1;
  localparam [3:0] ST_CLEARING = 4'd2;
  localparam [3:0] ST_RESET    = 4'd3;
  localparam [3:0] ST_STOPPED  = 4'd4;
  localparam [3:0] ST_START    = 4'd5;
  localparam [3:0] ST_RUN      = 4'd6;
  localparam [3:0] ST_DRAIN    = 4'd7;
  localparam [3:0] ST_HOLD     = 4'd8;

  wire       rst_n;
  wire [4:0] command_sync;
  reg  [4:0] command_prev_q;
  reg  [4:0] command_held_q;
  wire [4:0] command_now;
  wire       want_run;
  wire       want_hold;
  wire       want_stop;
  wire       clock_on;
  reg  [3:0] state_q;
  reg  [1:0] count_q;
  reg        ch_rst_q;
  reg        run_q;
  reg        clear_q;
  reg  [1:0] state_code;
  reg  [8:0] status_q;

  // synchronize presetn to the channel clock
  mpla_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // synchronize the command code and its write count
  mpla_sync #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command),
    .q     (command_sync)
  );

  // take a new code only when two successive samples agree
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_prev_q <= 5'd0;
      command_held_q <= 5'd0;
    end else begin
      command_prev_q <= command_sync;
      command_held_q <= command_now;
    end
  end

  assign command_now = (command_sync == command_prev_q) ? command_sync : command_held_q;
  assign want_run = command_now[1:0] == CMD_RUN;
  assign want_hold = command_now[1:0] == CMD_HOLD;
  assign want_stop = !want_run && !want_hold;

  // gate the partition clock
  // The enable is taken straight from the filtered command so that a
  // restart opens the gate for the edge that follows the command.
  assign clock_on = state_q != ST_STOPPED || !want_stop;

  mpla_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_on),
    .test_en (test_mode),
    .gclk    (ch_clk)
  );

  // step the channel state machine
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_INIT;
      count_q <= 2'd0;
      ch_rst_q <= 1'b0;
      run_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      clear_q <= 1'b0;
      case (state_q)
        ST_INIT: begin
          count_q <= count_q + 2'd1;
          if (count_q == 2'd3) begin
            ch_rst_q <= 1'b1;
            state_q <= ST_CLEAR;
          end
        end
        ST_CLEAR: begin
          count_q <= 2'd0;
          if (!busy) begin
            clear_q <= 1'b1;
            state_q <= ST_CLEARING;
          end
        end
        ST_CLEARING: begin
          if (count_q != 2'd3) begin
            count_q <= count_q + 2'd1;
          end else if (idle && !busy) begin
            count_q <= 2'd0;
            ch_rst_q <= 1'b0;
            state_q <= ST_RESET;
          end
        end
        ST_RESET: begin
          count_q <= count_q + 2'd1;
          if (count_q == 2'd3) begin
            state_q <= ST_STOPPED;
          end
        end
        ST_STOPPED: begin
          count_q <= 2'd0;
          if (!want_stop) begin
            state_q <= ST_START;
          end
        end
        ST_START: begin
          count_q <= 2'd0;
          if (want_stop) begin
            state_q <= ST_RESET;
          end else if (want_run) begin
            ch_rst_q <= 1'b1;
            run_q <= 1'b1;
            state_q <= ST_RUN;
          end else begin
            ch_rst_q <= 1'b1;
            state_q <= ST_DRAIN;
          end
        end
        ST_RUN: begin
          count_q <= 2'd0;
          if (!want_run && !busy) begin
            run_q <= 1'b0;
            state_q <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (count_q != 2'd3) begin
            count_q <= count_q + 2'd1;
          end else if (idle && !busy) begin
            count_q <= 2'd0;
            if (want_run) begin
              run_q <= 1'b1;
              state_q <= ST_RUN;
            end else if (want_hold) begin
              state_q <= ST_HOLD;
            end else begin
              state_q <= ST_CLEAR;
            end
          end
        end
        ST_HOLD: begin
          count_q <= 2'd0;
          if (want_run && !busy) begin
            run_q <= 1'b1;
            state_q <= ST_RUN;
          end else if (want_stop) begin
            state_q <= ST_CLEAR;
          end
        end
        default: begin
          count_q <= 2'd0;
          ch_rst_q <= 1'b0;
          run_q <= 1'b0;
          state_q <= ST_RESET;
        end
      endcase
    end
  end

  // report state, accepted command and partition flags
  always @(*) begin
    case (state_q)
      ST_STOPPED: state_code = 2'd0;
      ST_RUN:     state_code = 2'd1;
      ST_HOLD:    state_code = 2'd2;
      default:    state_code = 2'd3;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 9'b0_0000_0011;
    end else begin
      status_q <= {command_held_q[4:2], sts_locked, sts_sat, command_held_q[1:0], state_code};
    end
  end

  assign status = status_q;
  assign ch_rst_n = test_mode ? rst_n : ch_rst_q;
  assign run = run_q;
  assign clear = clear_q;

endmodule
