// Four-state reset check
`timescale 1ns/1ps
module mpla_xcheck_tb;

  reg ch0_clk = 1'b0;
  reg ch1_clk = 1'b0;
  reg ch2_clk = 1'b0;
  reg ch3_clk = 1'b0;
  reg core_clk = 1'b0;
  reg pclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg presetn = 1'b0;
  reg skip_reset = 1'b0;
  integer unknown = 0;
  integer checked = 0;

  wire [31:0] apb_prdata;
  wire [31:0] res_tdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        res_tvalid;
  wire        res_tlast;
  wire [5:0]  scan_out;

  mpla_top dut (
    .ch0_clk(ch0_clk), .ch0_data(48'd0), .ch0_mark(1'b0),
    .ch1_clk(ch1_clk), .ch1_data(48'd0), .ch1_mark(1'b0),
    .ch2_clk(ch2_clk), .ch2_data(48'd0), .ch2_mark(1'b0),
    .ch3_clk(ch3_clk), .ch3_data(48'd0), .ch3_mark(1'b0),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .pclk(pclk), .presetn(presetn),
    .apb_paddr(12'd0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .res_tdata(res_tdata), .res_tvalid(res_tvalid), .res_tready(1'b1), .res_tlast(res_tlast),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(6'd0), .scan_out(scan_out)
  );

  always #5.00 ch0_clk = ~ch0_clk;
  always #5.01 ch1_clk = ~ch1_clk;
  always #4.99 ch2_clk = ~ch2_clk;
  always #5.02 ch3_clk = ~ch3_clk;
  always #4.3475 core_clk = ~core_clk;
  always #10 pclk = ~pclk;

  // Count one control signal that is not 0 or 1
  task check_known(input [8*24-1:0] name, input value);
    begin
      checked = checked + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        $display("xcheck: %0s is unknown", name);
      end
    end
  endtask

  // Check every control output and the controls between units
  task check_controls;
    integer channel;
    begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("res_tvalid", res_tvalid);
      check_known("res_tlast", res_tlast);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        check_known("ch_rst_n", dut.part_rst_n[channel]);
        check_known("run", dut.part_run[channel]);
        check_known("clear", dut.part_clear[channel]);
        check_known("ch_clk", dut.part_clk[channel]);
        check_known("rd_cmd_valid", dut.rd_cmd_valid[channel]);
        check_known("rd_rec_valid", dut.rd_rec_valid[channel]);
        check_known("rd_rec_ready", dut.rd_rec_ready[channel]);
      end
      check_known("fit_start", dut.fit_start);
      check_known("fit_abort", dut.fit_abort);
      check_known("predict_start", dut.predict_start);
      check_known("rec_valid", dut.rec_valid);
      check_known("coef_rd_en", dut.coef_rd_en);
      check_known("fifo_pop", dut.fifo_pop);
    end
  endtask

  initial begin
    if ($test$plusargs("skip_reset")) begin
      skip_reset = 1'b1;
      presetn = 1'b1;
      core_rst_n = 1'b1;
      $display("xcheck: resets left released from time zero (fault run)");
    end

    // Assert both resets for several cycles of every clock
    #100;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Check right after release and after the channels' clear and stop
    #200;
    check_controls;
    #8000;
    check_controls;
    if (^{apb_prdata, res_tdata, scan_out} === 1'bx) begin
      unknown = unknown + 1;
      $display("xcheck: a data output is unknown");
    end

    $display("xcheck: %0d signals checked twice, %0d unknown", checked / 2, unknown);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
