// Manitoulin-PLA top level

module mpla_top (
  input         ch0_clk,
  input  [47:0] ch0_data,
  input         ch0_mark,
  input         ch1_clk,
  input  [47:0] ch1_data,
  input         ch1_mark,
  input         ch2_clk,
  input  [47:0] ch2_data,
  input         ch2_mark,
  input         ch3_clk,
  input  [47:0] ch3_data,
  input         ch3_mark,
  input         core_clk,
  input         core_rst_n,
  input         pclk,
  input         presetn,
  input  [11:0] apb_paddr,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output [31:0] res_tdata,
  output        res_tvalid,
  input         res_tready,
  output        res_tlast,
  input         scan_en,
  input         test_mode,
  input  [5:0]  scan_in,
  output [5:0]  scan_out
);

  // resets
  wire        apb_rst_n;
  wire        core_rst_sync_n;

  // channel controllers and partitions
  wire [19:0] ch_command;
  wire [35:0] ch_status;
  wire [91:0] ch_step;
  wire [91:0] ch_offset;
  wire [3:0]  part_clk;
  wire [3:0]  part_rst_n;
  wire [3:0]  part_run;
  wire [3:0]  part_clear;
  wire [3:0]  part_idle;
  wire [3:0]  part_busy;
  wire [3:0]  part_sat;
  wire [3:0]  part_locked;
  wire [7:0]  part_scan_unused;

  // readout crossings
  wire [3:0]  rd_up;
  wire [3:0]  rd_cmd_valid;
  wire [2:0]  rd_cmd_phase;
  wire        rd_cmd_all;
  wire [3:0]  rd_cmd_done;
  wire [3:0]  rd_cmd_refused;
  wire [3:0]  rd_rec_valid;
  wire [3:0]  rd_rec_ready;
  wire [95:0] rd_rec_sum;
  wire [47:0] rd_rec_count;
  wire [27:0] rd_rec_bin;
  wire [11:0] rd_rec_phase;
  wire [3:0]  rd_rec_last;

  // register bridge
  wire        core_req;
  wire [2:0]  core_code;
  wire [1:0]  core_channel;
  wire [13:0] core_data;
  wire        core_done;
  wire        core_error;
  wire [31:0] core_rdata;

  // pattern FIFO
  wire        fifo_push;
  wire [31:0] fifo_push_data;
  wire        fifo_write_up;
  wire [4:0]  fifo_write_words;
  wire        fifo_pop;
  wire        fifo_hold;
  wire        fifo_read_up;
  wire [4:0]  fifo_read_words;
  wire [31:0] fifo_read_data;

  // core jobs
  wire        job_start;
  wire        job_fit;
  wire [1:0]  job_channel;
  wire [2:0]  job_phase;
  wire        job_all;
  wire        readout_busy;
  wire        fit_open;
  wire        readout_aborted;
  wire        predict_start;
  wire [1:0]  predict_channel;
  wire [2:0]  predict_phase;
  wire [8:0]  predict_length;
  wire        predictor_busy;
  wire        coef_loading;
  wire        predictor_dropped;

  // solver
  wire        fit_start;
  wire [1:0]  fit_channel;
  wire [2:0]  fit_phase;
  wire        fit_abort;
  wire        rec_valid;
  wire        rec_ready;
  wire [23:0] rec_sum;
  wire [11:0] rec_count;
  wire [6:0]  rec_bin;
  wire        rec_last;
  wire        solver_busy;
  wire        solver_aborted;
  wire [31:0] valid_flags;
  wire [31:0] fit_cycles;
  wire        coef_rd_en;
  wire [8:0]  coef_rd_addr;
  wire [31:0] coef_rd_data;

  // result sources
  wire        read_pkt_valid;
  wire        read_pkt_ready;
  wire [31:0] read_pkt_data;
  wire        read_pkt_last;
  wire        fit_pkt_valid;
  wire        fit_pkt_ready;
  wire [31:0] fit_pkt_data;
  wire        fit_pkt_last;
  wire        predict_pkt_valid;
  wire        predict_pkt_ready;
  wire [31:0] predict_pkt_data;
  wire        predict_pkt_last;

  // leave scan chains to the flow
  // The inserted chains replace these ties.
  wire [5:0]  scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 6'd0;

  // synchronize the resets
  mpla_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  mpla_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // control channel 0
  chan_ctrl u_ctrl0 (
    .clk        (ch0_clk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .command    (ch_command[4:0]),
    .status     (ch_status[8:0]),
    .ch_clk     (part_clk[0]),
    .ch_rst_n   (part_rst_n[0]),
    .run        (part_run[0]),
    .clear      (part_clear[0]),
    .idle       (part_idle[0]),
    .busy       (part_busy[0]),
    .sts_sat    (part_sat[0]),
    .sts_locked (part_locked[0])
  );

  mpla_chan u_chan0 (
    .ch_clk         (part_clk[0]),
    .ch_rst_n       (part_rst_n[0]),
    .smp_data       (ch0_data),
    .smp_mark       (ch0_mark),
    .run            (part_run[0]),
    .clear          (part_clear[0]),
    .idle           (part_idle[0]),
    .busy           (part_busy[0]),
    .sts_sat        (part_sat[0]),
    .sts_locked     (part_locked[0]),
    .cfg_step       (ch_step[22:0]),
    .cfg_offset     (ch_offset[22:0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .rd_up          (rd_up[0]),
    .rd_cmd_valid   (rd_cmd_valid[0]),
    .rd_cmd_phase   (rd_cmd_phase),
    .rd_cmd_all     (rd_cmd_all),
    .rd_cmd_done    (rd_cmd_done[0]),
    .rd_cmd_refused (rd_cmd_refused[0]),
    .rd_rec_valid   (rd_rec_valid[0]),
    .rd_rec_ready   (rd_rec_ready[0]),
    .rd_rec_sum     (rd_rec_sum[23:0]),
    .rd_rec_count   (rd_rec_count[11:0]),
    .rd_rec_bin     (rd_rec_bin[6:0]),
    .rd_rec_phase   (rd_rec_phase[2:0]),
    .rd_rec_last    (rd_rec_last[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (part_scan_unused[1:0])
  );

  // control channel 1
  chan_ctrl u_ctrl1 (
    .clk        (ch1_clk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .command    (ch_command[9:5]),
    .status     (ch_status[17:9]),
    .ch_clk     (part_clk[1]),
    .ch_rst_n   (part_rst_n[1]),
    .run        (part_run[1]),
    .clear      (part_clear[1]),
    .idle       (part_idle[1]),
    .busy       (part_busy[1]),
    .sts_sat    (part_sat[1]),
    .sts_locked (part_locked[1])
  );

  mpla_chan u_chan1 (
    .ch_clk         (part_clk[1]),
    .ch_rst_n       (part_rst_n[1]),
    .smp_data       (ch1_data),
    .smp_mark       (ch1_mark),
    .run            (part_run[1]),
    .clear          (part_clear[1]),
    .idle           (part_idle[1]),
    .busy           (part_busy[1]),
    .sts_sat        (part_sat[1]),
    .sts_locked     (part_locked[1]),
    .cfg_step       (ch_step[45:23]),
    .cfg_offset     (ch_offset[45:23]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .rd_up          (rd_up[1]),
    .rd_cmd_valid   (rd_cmd_valid[1]),
    .rd_cmd_phase   (rd_cmd_phase),
    .rd_cmd_all     (rd_cmd_all),
    .rd_cmd_done    (rd_cmd_done[1]),
    .rd_cmd_refused (rd_cmd_refused[1]),
    .rd_rec_valid   (rd_rec_valid[1]),
    .rd_rec_ready   (rd_rec_ready[1]),
    .rd_rec_sum     (rd_rec_sum[47:24]),
    .rd_rec_count   (rd_rec_count[23:12]),
    .rd_rec_bin     (rd_rec_bin[13:7]),
    .rd_rec_phase   (rd_rec_phase[5:3]),
    .rd_rec_last    (rd_rec_last[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (part_scan_unused[3:2])
  );

  // control channel 2
  chan_ctrl u_ctrl2 (
    .clk        (ch2_clk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .command    (ch_command[14:10]),
    .status     (ch_status[26:18]),
    .ch_clk     (part_clk[2]),
    .ch_rst_n   (part_rst_n[2]),
    .run        (part_run[2]),
    .clear      (part_clear[2]),
    .idle       (part_idle[2]),
    .busy       (part_busy[2]),
    .sts_sat    (part_sat[2]),
    .sts_locked (part_locked[2])
  );

  mpla_chan u_chan2 (
    .ch_clk         (part_clk[2]),
    .ch_rst_n       (part_rst_n[2]),
    .smp_data       (ch2_data),
    .smp_mark       (ch2_mark),
    .run            (part_run[2]),
    .clear          (part_clear[2]),
    .idle           (part_idle[2]),
    .busy           (part_busy[2]),
    .sts_sat        (part_sat[2]),
    .sts_locked     (part_locked[2]),
    .cfg_step       (ch_step[68:46]),
    .cfg_offset     (ch_offset[68:46]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .rd_up          (rd_up[2]),
    .rd_cmd_valid   (rd_cmd_valid[2]),
    .rd_cmd_phase   (rd_cmd_phase),
    .rd_cmd_all     (rd_cmd_all),
    .rd_cmd_done    (rd_cmd_done[2]),
    .rd_cmd_refused (rd_cmd_refused[2]),
    .rd_rec_valid   (rd_rec_valid[2]),
    .rd_rec_ready   (rd_rec_ready[2]),
    .rd_rec_sum     (rd_rec_sum[71:48]),
    .rd_rec_count   (rd_rec_count[35:24]),
    .rd_rec_bin     (rd_rec_bin[20:14]),
    .rd_rec_phase   (rd_rec_phase[8:6]),
    .rd_rec_last    (rd_rec_last[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (part_scan_unused[5:4])
  );

  // control channel 3
  chan_ctrl u_ctrl3 (
    .clk        (ch3_clk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .command    (ch_command[19:15]),
    .status     (ch_status[35:27]),
    .ch_clk     (part_clk[3]),
    .ch_rst_n   (part_rst_n[3]),
    .run        (part_run[3]),
    .clear      (part_clear[3]),
    .idle       (part_idle[3]),
    .busy       (part_busy[3]),
    .sts_sat    (part_sat[3]),
    .sts_locked (part_locked[3])
  );

  mpla_chan u_chan3 (
    .ch_clk         (part_clk[3]),
    .ch_rst_n       (part_rst_n[3]),
    .smp_data       (ch3_data),
    .smp_mark       (ch3_mark),
    .run            (part_run[3]),
    .clear          (part_clear[3]),
    .idle           (part_idle[3]),
    .busy           (part_busy[3]),
    .sts_sat        (part_sat[3]),
    .sts_locked     (part_locked[3]),
    .cfg_step       (ch_step[91:69]),
    .cfg_offset     (ch_offset[91:69]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .rd_up          (rd_up[3]),
    .rd_cmd_valid   (rd_cmd_valid[3]),
    .rd_cmd_phase   (rd_cmd_phase),
    .rd_cmd_all     (rd_cmd_all),
    .rd_cmd_done    (rd_cmd_done[3]),
    .rd_cmd_refused (rd_cmd_refused[3]),
    .rd_rec_valid   (rd_rec_valid[3]),
    .rd_rec_ready   (rd_rec_ready[3]),
    .rd_rec_sum     (rd_rec_sum[95:72]),
    .rd_rec_count   (rd_rec_count[47:36]),
    .rd_rec_bin     (rd_rec_bin[27:21]),
    .rd_rec_phase   (rd_rec_phase[11:9]),
    .rd_rec_last    (rd_rec_last[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (part_scan_unused[7:6])
  );

  // serve the APB registers
  apb_regs u_apb_regs (
    .clk          (pclk),
    .rst_n        (apb_rst_n),
    .paddr        (apb_paddr),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .ch_command   (ch_command),
    .ch_status    (ch_status),
    .ch_step      (ch_step),
    .ch_offset    (ch_offset),
    .fifo_push    (fifo_push),
    .fifo_data    (fifo_push_data),
    .fifo_up      (fifo_write_up),
    .fifo_words   (fifo_write_words),
    .core_req     (core_req),
    .core_code    (core_code),
    .core_channel (core_channel),
    .core_data    (core_data),
    .core_done    (core_done),
    .core_error   (core_error),
    .core_rdata   (core_rdata)
  );

  apb_core_bridge u_bridge (
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .req               (core_req),
    .req_code          (core_code),
    .req_channel       (core_channel),
    .req_data          (core_data),
    .done              (core_done),
    .error             (core_error),
    .rdata             (core_rdata),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .solver_busy       (solver_busy),
    .solver_aborted    (solver_aborted),
    .predictor_busy    (predictor_busy),
    .readout_busy      (readout_busy),
    .fit_open          (fit_open),
    .readout_aborted   (readout_aborted),
    .predictor_dropped (predictor_dropped),
    .valid_flags       (valid_flags),
    .fit_cycles        (fit_cycles),
    .rd_up             (rd_up),
    .predict_start     (predict_start),
    .predict_channel   (predict_channel),
    .predict_phase     (predict_phase),
    .predict_length    (predict_length),
    .job_start         (job_start),
    .job_fit           (job_fit),
    .job_channel       (job_channel),
    .job_phase         (job_phase),
    .job_all           (job_all)
  );

  // queue pattern words
  pattern_fifo u_pattern_fifo (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .push        (fifo_push),
    .push_data   (fifo_push_data),
    .write_up    (fifo_write_up),
    .write_words (fifo_write_words),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .pop         (fifo_pop),
    .hold        (fifo_hold),
    .read_up     (fifo_read_up),
    .read_words  (fifo_read_words),
    .read_data   (fifo_read_data)
  );

  // read bins for the host or the solver
  readout u_readout (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .job_start      (job_start),
    .job_fit        (job_fit),
    .job_channel    (job_channel),
    .job_phase      (job_phase),
    .job_all        (job_all),
    .busy           (readout_busy),
    .fit_open       (fit_open),
    .aborted        (readout_aborted),
    .coef_loading   (coef_loading),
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
    .rd_rec_last    (rd_rec_last),
    .fit_start      (fit_start),
    .fit_channel    (fit_channel),
    .fit_phase      (fit_phase),
    .fit_abort      (fit_abort),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_sum        (rec_sum),
    .rec_count      (rec_count),
    .rec_bin        (rec_bin),
    .rec_last       (rec_last),
    .pkt_valid      (read_pkt_valid),
    .pkt_ready      (read_pkt_ready),
    .pkt_data       (read_pkt_data),
    .pkt_last       (read_pkt_last)
  );

  // fit the pulse response
  rls_solver u_solver (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .test_mode     (test_mode),
    .start         (fit_start),
    .start_channel (fit_channel),
    .start_phase   (fit_phase),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_sum       (rec_sum),
    .rec_count     (rec_count),
    .rec_bin       (rec_bin),
    .rec_last      (rec_last),
    .abort         (fit_abort),
    .busy          (solver_busy),
    .last_aborted  (solver_aborted),
    .valid_flags   (valid_flags),
    .fit_cycles    (fit_cycles),
    .coef_rd_en    (coef_rd_en),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data  (coef_rd_data),
    .pkt_valid     (fit_pkt_valid),
    .pkt_ready     (fit_pkt_ready),
    .pkt_data      (fit_pkt_data),
    .pkt_last      (fit_pkt_last)
  );

  // predict waveforms
  predictor u_predictor (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .start         (predict_start),
    .start_channel (predict_channel),
    .start_phase   (predict_phase),
    .start_length  (predict_length),
    .busy          (predictor_busy),
    .coef_loading  (coef_loading),
    .dropped       (predictor_dropped),
    .coef_rd_en    (coef_rd_en),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data  (coef_rd_data),
    .fifo_up       (fifo_read_up),
    .fifo_words    (fifo_read_words),
    .fifo_data     (fifo_read_data),
    .fifo_pop      (fifo_pop),
    .fifo_hold     (fifo_hold),
    .pkt_valid     (predict_pkt_valid),
    .pkt_ready     (predict_pkt_ready),
    .pkt_data      (predict_pkt_data),
    .pkt_last      (predict_pkt_last)
  );

  // send packets to the host
  stream_out u_stream_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .read_valid    (read_pkt_valid),
    .read_ready    (read_pkt_ready),
    .read_data     (read_pkt_data),
    .read_last     (read_pkt_last),
    .fit_valid     (fit_pkt_valid),
    .fit_ready     (fit_pkt_ready),
    .fit_data      (fit_pkt_data),
    .fit_last      (fit_pkt_last),
    .predict_valid (predict_pkt_valid),
    .predict_ready (predict_pkt_ready),
    .predict_data  (predict_pkt_data),
    .predict_last  (predict_pkt_last),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast)
  );

endmodule
