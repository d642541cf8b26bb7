// Register bridge across resets

  localparam real BRIDGE_STEP = 2.5;

  // Place falls on a 2.5 ns grid from first to last, relative to the start of the access, and 0.1 ns after
  // every pclk edge in that span, because a fall just after an edge leaves an answer longest to complete
  function automatic void bridge_offsets(real first, real last, ref real offsets [$]);
    offsets.delete();
    for (real offset = first; offset <= last + 0.01; offset += BRIDGE_STEP)
      offsets.push_back(offset);
    for (real offset = -0.9; offset <= last; offset += PCLK_PERIOD)
      if (offset >= first)
        offsets.push_back(offset);
  endfunction

  // Start a core-side access one pclk cycle on and pulse a reset a given time after the access starts,
  // which may be before it; the fall time and the pclk edges counted by then are returned
  task automatic access_with_reset(bit write, int address, logic [31:0] data, bit core, real offset,
                                   output real fall_time, output int fall_edge);
    wait_pclk(1);
    fork
      begin
        wait_pclk(1);
        apb_free_time = $realtime;
        apb_access(write, address, data);
      end
      begin
        #(PCLK_PERIOD + offset);
        fall_time = $realtime;
        fall_edge = pclk_edges;
        if (core)
          pulse_core(CORE_RESET_MIN);
        else
          pulse_presetn(PRESETN_MIN);
      end
    join
  endtask

  // Start a one-phase readout with the stream stalled, trying again while the readout crossing comes up
  task automatic stalled_readout(int c, int phase);
    ready_mode = 0;
    for (int i = 0; i < 50; i++) begin
      apb_write(ch_reg(c, CH_READ), phase, ANY);
      if (!last_error)
        break;
      wait_pclk(4);
    end
    if (last_error)
      fail($sformatf("CH_READ of channel %0d stays refused", c));
  endtask

  // core_rst_n falling while a core-side answer crosses to pclk
  task automatic test_bridge_core_reset();
    real offsets [$];
    real fall_time;
    real setup_time;
    real after;
    int fall_edge;
    int cycles;
    int c;
    int phase;
    int length;
    logic [31:0] answer;
    real answer_ns = -1.0;
    int answer_cycles = -1;
    real answer_offset = 0.0;
    int completed_before = 0;
    int refused_after = 0;
    int answered_after = 0;
    int wrong = 0;
    watchdog_ns = 2.0e6;
    power_up();
    check_read(FIT_VALID, 32'h0);
    ready_mode = 1;
    bridge_offsets(-PCLK_PERIOD, 247.5, offsets);

    // Sweep core_rst_n over a PRED_CTRL refused for want of a valid coefficient set
    note($sformatf("core_rst_n over a refused PRED_CTRL, %0d falls from %0.1f to %0.1f ns after its start",
                   offsets.size(), offsets[0], 247.5));
    foreach (offsets[k]) begin
      c = random_range(0, 3);
      phase = random_range(0, 7);
      length = random_range(1, 32);

      // Queue the one pattern word, so that a prediction taken by mistake would send a packet
      check_read(PRED_STAT, 32'h20);
      apb_write(PRED_DATA, random_word(), 0);
      access_with_reset(1'b1, PRED_CTRL, {18'h0, 9'(length - 1), 3'(phase), 2'(c)}, 1'b1, offsets[k],
                        fall_time, fall_edge);
      after = apb_done_time - fall_time;
      if (!last_aborted && !last_error) begin
        if (wrong < 5)
          fail($sformatf("PRED_CTRL ended without pslverr %0.1f ns (%0d pclk edges) after core_rst_n fell %0.1f ns in",
                         after, apb_done_edge - fall_edge, offsets[k]));
        wrong++;
      end
      if (after < 0.0)
        completed_before++;
      else
        refused_after++;
      wait_core_up();
      expect_quiet(500.0);
    end
    if (wrong > 5)
      fail($sformatf("%0d of %0d PRED_CTRL accesses ended without pslverr", wrong, offsets.size()));
    note($sformatf("PRED_CTRL: %0d completed before core_rst_n fell and %0d after, %0d without pslverr",
                   completed_before, refused_after, wrong));
    check_read(PRED_STAT, 32'h20);

    // Sweep core_rst_n over a CORE_STAT read that reports a stalled readout
    hold_channel(0);
    completed_before = 0;
    refused_after = 0;
    wrong = 0;
    note($sformatf("core_rst_n over a CORE_STAT read, %0d falls from %0.1f to %0.1f ns after its start",
                   offsets.size(), offsets[0], 247.5));
    foreach (offsets[k]) begin
      stalled_readout(0, random_range(0, 7));
      wait_pclk(10);
      apb_read(CORE_STAT, 0);
      answer = last_data;
      if (answer != 32'h8)
        fail($sformatf("CORE_STAT reads %08h with a readout stalled, expected 00000008", answer));

      access_with_reset(1'b0, CORE_STAT, 32'h0, 1'b1, offsets[k], fall_time, fall_edge);
      setup_time = fall_time - offsets[k] + PCLK_PERIOD - 1.0;
      after = apb_done_time - fall_time;
      cycles = apb_done_edge - fall_edge;
      if (!last_aborted) begin
        if (after < 0.0) begin
          completed_before++;
          if (last_error || last_data != answer) begin
            if (wrong < 5)
              fail($sformatf("CORE_STAT read %0.1f ns before core_rst_n fell: pslverr %0d, %08h, expected %08h",
                             -after, last_error, last_data, answer));
            wrong++;
          end
        end else if (last_error) begin
          refused_after++;
        end else begin
          answered_after++;
          if (fall_time < setup_time) begin
            if (wrong < 5)
              fail($sformatf("CORE_STAT read set up %0.1f ns after core_rst_n fell completed without pslverr",
                             setup_time - fall_time));
            wrong++;
          end
          if (last_data != answer) begin
            if (wrong < 5)
              fail($sformatf("CORE_STAT %08h, not %08h or pslverr, %0.1f ns (%0d pclk edges) after a fall %0.1f ns in",
                             last_data, answer, after, cycles, offsets[k]));
            wrong++;
          end else if (after > answer_ns) begin
            answer_ns = after;
            answer_cycles = cycles;
            answer_offset = offsets[k];
          end
        end
      end
      wait_core_up();
      ready_mode = 1;
      expect_quiet(500.0);
    end
    if (wrong > 5)
      fail($sformatf("%0d wrong answers in %0d CORE_STAT reads", wrong, offsets.size()));
    note($sformatf("CORE_STAT read: %0d completed before core_rst_n fell, %0d after with pslverr, %0d after without",
                   completed_before, refused_after, answered_after));

    // Report how long after the fall an answer still completes without pslverr
    if (answer_ns < 0.0) begin
      note("no read completed after core_rst_n fell without pslverr");
    end else begin
      note($sformatf("last answer without pslverr %0.1f ns after core_rst_n fell %0.1f ns into the read, edge %0d",
                     answer_ns, answer_offset, answer_cycles));
      $display("FIGURE core_reset_answer_ns %0.1f", answer_ns);
      $display("FIGURE core_reset_answer_pclk %0d", answer_cycles);
    end
    read_and_compare(0, 1'b0, 5, "readout after the core_rst_n sweeps");
  endtask

  // presetn falling while a core-side request crosses to core_clk
  task automatic test_bridge_presetn();
    real offsets [$];
    real fall_time;
    int fall_edge;
    int result;
    int phase;
    int completed = 0;
    watchdog_ns = 2.0e6;
    power_up();
    ready_mode = 1;
    bridge_offsets(0.0, 160.0, offsets);
    note($sformatf("presetn over a FIT_VALID read after an aborted packet, %0d falls from 0 to 160 ns after its start",
                   offsets.size()));
    foreach (offsets[k]) begin

      // Abort a stalled readout with presetn, which sets CORE_STAT[4]
      wait_status(1, STATUS_STOPPED);
      apb_write(ch_reg(1, CH_CMD), HOLD, 0);
      wait_status(1, STATUS_HOLD);
      phase = random_range(0, 7);
      stalled_readout(1, phase);
      wait_pclk(20);
      pulse_presetn(PRESETN_MIN);
      ready_mode = 1;
      get_packet(60000.0);
      result = parse_readout(1, 1'b0, phase, 1'b1);
      if (result == READOUT_COMPLETE)
        fail("readout stalled across presetn completed");
      clear_all_banks();

      // Wait for the channel and the bridge without reading CORE_STAT
      apb_free_time = $realtime;
      check_read(FIT_VALID, fit_valid);
      wait_status(1, STATUS_STOPPED);

      // Reset the APB side during a FIT_VALID read, then read CORE_STAT first
      access_with_reset(1'b0, FIT_VALID, 32'h0, 1'b0, offsets[k], fall_time, fall_edge);
      if (!last_aborted) begin
        completed++;
        if (last_error || last_data != fit_valid)
          fail($sformatf("FIT_VALID read before presetn fell %0.1f ns into it: pslverr %0d data %08h",
                         offsets[k], last_error, last_data));
      end
      apb_free_time = $realtime;
      apb_read(CORE_STAT, 0);
      if (!last_data[4])
        fail($sformatf("first CORE_STAT after presetn at %0.1f ns into a FIT_VALID read is %08h, expected bit 4 set",
                       offsets[k], last_data));
      check_read(CORE_STAT, 32'h0, 32'h10);
      expect_quiet(500.0);
    end
    note($sformatf("presetn swept over a FIT_VALID read, %0d of %0d reads completed before the fall", completed,
                   offsets.size()));
  endtask
