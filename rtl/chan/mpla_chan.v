// Channel partition

module mpla_chan (
  input         ch_clk,
  input         ch_rst_n,
  input  [47:0] smp_data,
  input         smp_mark,
  input         run,
  input         clear,
  output        idle,
  output        busy,
  output        sts_sat,
  output        sts_locked,
  input  [22:0] cfg_step,
  input  [22:0] cfg_offset,
  input         core_clk,
  input         core_rst_n,
  output        rd_up,
  input         rd_cmd_valid,
  input  [2:0]  rd_cmd_phase,
  input         rd_cmd_all,
  output        rd_cmd_done,
  output        rd_cmd_refused,
  output        rd_rec_valid,
  input         rd_rec_ready,
  output [23:0] rd_rec_sum,
  output [11:0] rd_rec_count,
  output [6:0]  rd_rec_bin,
  output [2:0]  rd_rec_phase,
  output        rd_rec_last,
  input         scan_en,
  input         test_mode,
  input  [1:0]  scan_in,
  output [1:0]  scan_out
);

  reg [47:0] fall_data;
  reg        fall_mark;
  reg [47:0] beat_data;
  reg        beat_mark;

  wire         run_active;
  wire         timebase_busy;
  wire         lane_valid;
  wire [39:0]  lane_addr;
  wire [47:0]  lane_data;
  wire [3:0]   lane_accumulate_busy;
  wire [3:0]   lane_read_busy;
  wire [3:0]   lane_saturated;
  wire [4:0]   chain_read;
  wire [4:0]   chain_write;
  wire [4:0]   chain_last;
  wire [49:0]  chain_addr;
  wire [119:0] merge_sum;
  wire [59:0]  merge_count;
  wire [3:0]   merge_valid;
  wire [3:0]   merge_last;
  wire [39:0]  merge_addr;
  wire         ch_link;
  wire         core_link;
  wire         command_toggle;
  wire [2:0]   command_phase;
  wire         command_all;
  wire         taken_toggle;
  wire         refused_toggle;
  wire [4:0]   write_pointer;
  wire [4:0]   read_pointer;
  wire [751:0] fifo_words;
  wire         unused_lane_outputs;
  wire         unused_test_inputs;

  genvar lane;

  // Capture the sample bus on the falling edge
  // These registers have no reset: a reset released on the rising edge would
  // have to be recovered by the falling edge half a cycle later, and the
  // retiming registers behind them are reset anyway.
  always @(negedge ch_clk) begin
    fall_data <= smp_data;
    fall_mark <= smp_mark;
  end

  // Retime to the rising edge
  always @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      beat_data <= 48'd0;
      beat_mark <= 1'b0;
    end else begin
      beat_data <= fall_data;
      beat_mark <= fall_mark;
    end
  end

  // Place beats on the bins
  mpla_chan_timebase u_timebase (
    .clk        (ch_clk),
    .rst_n      (ch_rst_n),
    .cfg_step   (cfg_step),
    .cfg_offset (cfg_offset),
    .beat_valid (run_active),
    .beat_mark  (beat_mark),
    .beat_data  (beat_data),
    .locked     (sts_locked),
    .busy       (timebase_busy),
    .lane_valid (lane_valid),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data)
  );

  // Accumulate in four banks, lane 0 at the west
  assign merge_sum[23:0] = 24'd0;
  assign merge_count[11:0] = 12'd0;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      mpla_chan_lane u_lane (
        .clk               (ch_clk),
        .rst_n             (ch_rst_n),
        .beat_valid        (lane_valid),
        .beat_addr         (lane_addr[10*lane +: 10]),
        .beat_sample       (lane_data[12*lane +: 12]),
        .service_read_in   (chain_read[lane]),
        .service_write_in  (chain_write[lane]),
        .service_last_in   (chain_last[lane]),
        .service_addr_in   (chain_addr[10*lane +: 10]),
        .service_read_out  (chain_read[lane+1]),
        .service_write_out (chain_write[lane+1]),
        .service_last_out  (chain_last[lane+1]),
        .service_addr_out  (chain_addr[10*(lane+1) +: 10]),
        .merge_sum_in      (merge_sum[24*lane +: 24]),
        .merge_count_in    (merge_count[12*lane +: 12]),
        .merge_sum         (merge_sum[24*(lane+1) +: 24]),
        .merge_count       (merge_count[12*(lane+1) +: 12]),
        .merge_valid       (merge_valid[lane]),
        .merge_last        (merge_last[lane]),
        .merge_addr        (merge_addr[10*lane +: 10]),
        .saturated         (lane_saturated[lane]),
        .accumulate_busy   (lane_accumulate_busy[lane]),
        .read_busy         (lane_read_busy[lane])
      );
    end
  endgenerate

  // Control the channel and write records
  mpla_chan_control u_control (
    .clk                  (ch_clk),
    .rst_n                (ch_rst_n),
    .run                  (run),
    .clear                (clear),
    .idle                 (idle),
    .busy                 (busy),
    .sts_sat              (sts_sat),
    .run_active           (run_active),
    .timebase_busy        (timebase_busy),
    .lane_accumulate_busy (lane_accumulate_busy),
    .lane_read_busy       (lane_read_busy),
    .lane_saturated       (lane_saturated),
    .service_read         (chain_read[0]),
    .service_write        (chain_write[0]),
    .service_last         (chain_last[0]),
    .service_addr         (chain_addr[9:0]),
    .record_valid         (merge_valid[3]),
    .record_last          (merge_last[3]),
    .record_addr          (merge_addr[39:30]),
    .record_sum           (merge_sum[119:96]),
    .record_count         (merge_count[59:48]),
    .ch_link              (ch_link),
    .core_link            (core_link),
    .command_toggle       (command_toggle),
    .command_phase        (command_phase),
    .command_all          (command_all),
    .taken_toggle         (taken_toggle),
    .refused_toggle       (refused_toggle),
    .write_pointer        (write_pointer),
    .read_pointer         (read_pointer),
    .fifo_words           (fifo_words)
  );

  // Read records on the core clock
  mpla_chan_reader u_reader (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .core_link      (core_link),
    .ch_link        (ch_link),
    .command_toggle (command_toggle),
    .command_phase  (command_phase),
    .command_all    (command_all),
    .taken_toggle   (taken_toggle),
    .refused_toggle (refused_toggle),
    .read_pointer   (read_pointer),
    .write_pointer  (write_pointer),
    .fifo_words     (fifo_words),
    .rd_up          (rd_up),
    .rd_cmd_valid   (rd_cmd_valid),
    .rd_cmd_phase   (rd_cmd_phase),
    .rd_cmd_all     (rd_cmd_all),
    .rd_cmd_done    (rd_cmd_done),
    .rd_cmd_refused (rd_cmd_refused),
    .rd_rec_valid   (rd_rec_valid),
    .rd_rec_ready   (rd_rec_ready),
    .rd_rec_sum     (rd_rec_sum),
    .rd_rec_count   (rd_rec_count),
    .rd_rec_bin     (rd_rec_bin),
    .rd_rec_phase   (rd_rec_phase),
    .rd_rec_last    (rd_rec_last)
  );

  // Leave unread outputs and test pins for synthesis and scan insertion
  assign unused_lane_outputs = ^{chain_read[4], chain_write[4], chain_last[4], chain_addr[49:40],
                                 merge_valid[2:0], merge_last[2:0], merge_addr[29:0]};
  assign unused_test_inputs = ^{scan_en, test_mode, scan_in};

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
