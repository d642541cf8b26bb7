// Bench runs

  int workload_step [4] = '{32'h0_0100, 32'h0_1A00, (25 << 16) + 1237, 32'h0_E5A3};

  task automatic program_workload();
    for (int c = 0; c < 4; c++)
      program_channel(c, workload_step[c], random_range(0, MODULUS - 1));
  endtask

  task automatic run_all();
    for (int c = 0; c < 4; c++)
      start_run(c, mark_spacing(cfg_step[c]));
  endtask

  // Window search around the last RUN and HOLD of a channel
  task automatic read_epoch(int c, string what);
    read_window(c, run_reference[c] - 8, run_reference[c] + 40, hold_reference[c] - 8, hold_reference[c] + 40, what);
  endtask

  // Take one packet that may have been aborted, and check it against the committed bins
  task automatic take_abortable_readout(int c, bit all, int phase, string what, output int result);
    get_packet(all ? 400000.0 : 60000.0);
    result = parse_readout(c, all, phase, 1'b1);
    if (result == READOUT_COMPLETE || result == READOUT_FILLED)
      void'(compare_read(c, all, phase, what));
    case (result)
      READOUT_COMPLETE: note($sformatf("%s: readout completed", what));
      READOUT_FILLED: note($sformatf("%s: readout aborted after %0d payload words, rest filler", what,
                                     readout_good_words));
      READOUT_ERROR: note($sformatf("%s: readout ended with an error header", what));
      default: ;
    endcase
  endtask

  task automatic check_register_resets();
    for (int c = 0; c < 4; c++) begin
      check_read(ch_reg(c, CH_CMD), STOP);
      check_read(ch_reg(c, CH_STEP), 1);
      check_read(ch_reg(c, CH_OFFSET), 0);
    end
  endtask

  // Start an access in the first pclk cycle after presetn rises; it must wait, then work
  task automatic access_after_presetn(int address, logic [31:0] expected);
    apb_free_time = $realtime;
    apb_read(address, 0);
    if (last_data != expected)
      fail($sformatf("first access after presetn reads %08h, expected %08h", last_data, expected));
    if (apb_done_edge - presetn_rise_edge < 3)
      fail($sformatf("first access after presetn completed at pclk edge %0d after the release",
                     apb_done_edge - presetn_rise_edge));
  endtask

  // Workload
  task automatic test_workload();
    real rate;
    real sample_rate_min = 100.0;
    real predict_rate_min = 100.0;
    int dense_fit_cycles;
    int dense_phase;
    int most;
    watchdog_ns = 700000.0;
    power_up();
    program_workload();
    run_all();
    note("all four channels run");
    wait_beats(0, 2500);

    // Hold channel 0 and fit it while the other three run
    hold_channel(0);
    read_epoch(0, "workload");
    check_channel_flags(0, STATUS_HOLD);
    fit_and_check(0, 3);
    fit_and_check(0, 6);
    ready_mode = 1;
    predict_and_check(0, 3, 512, 1'b1);
    note($sformatf("prediction of 512 values at %0.3f per clock", predict_rate));
    if (predict_rate < predict_rate_min)
      predict_rate_min = predict_rate;
    predict_and_check(0, 6, 77, 1'b0);

    // Hold the others and check every bin
    for (int c = 1; c < 4; c++)
      hold_channel(c);
    for (int c = 0; c < 4; c++) begin
      if (c > 0) begin
        read_epoch(c, "workload");
        check_channel_flags(c, STATUS_HOLD);
      end
      if (window_first[c] >= 0) begin
        work_load(c, cfg_step[c], cfg_offset[c]);
        rate = real'(work_total) / real'(window_last[c] - window_first[c] + 1);
        note($sformatf("channel %0d accumulated %0d samples over %0d clocks from beat %0d: %0.3f per clock", c,
                       work_total, window_last[c] - window_first[c] + 1, window_first[c], rate));
        if (rate < sample_rate_min)
          sample_rate_min = rate;
      end else begin
        sample_rate_min = 0.0;
      end
    end

    // Fit the best filled phase of channel 3 and predict from it
    dense_phase = 0;
    most = -1;
    for (int p = 0; p < 8; p++) begin
      load_fit_operands(3, p);
      reference_fit();
      if (fit_observations > most) begin
        most = fit_observations;
        dense_phase = p;
      end
    end
    fit_and_check(3, dense_phase);
    dense_fit_cycles = last_data;
    predict_and_check(3, dense_phase, 300, 1'b0);
    if (predict_rate < predict_rate_min)
      predict_rate_min = predict_rate;

    // samples_per_clock is the merged count of a channel's bins divided by the ch_clk cycles from its
    // first to its last accumulated beat, taken as the minimum over the four running channels
    $display("FIGURE samples_per_clock %0.3f", sample_rate_min);
    $display("FIGURE predict_per_clock %0.3f", predict_rate_min);
    $display("FIGURE fit_cycles %0d", dense_fit_cycles);
    if (sample_rate_min < 4.0)
      fail($sformatf("samples per clock %0.3f, expected 4", sample_rate_min));
    if (predict_rate_min < 1.0)
      fail($sformatf("prediction values per clock %0.3f, expected 1", predict_rate_min));
  endtask

  // Stop and restart each channel under the workload. Every epoch that another channel's stop and
  // restart fall into is read and matched before its own channel is stopped, or at the end.
  task automatic test_stop_restart();
    watchdog_ns = 900000.0;
    power_up();
    program_workload();
    run_all();
    wait_beats(0, 800);

    for (int c = 0; c < 4; c++) begin
      note($sformatf("hold channel %0d and match its bins since its last start", c));
      hold_channel(c);
      read_epoch(c, "before stop");
      check_restart_latency(c, "before stop");
      check_stop_latency(c, "before stop");

      // Run again, then stop in mid-run while the others keep running
      start_run(c, mark_spacing(cfg_step[c]));
      wait_beats(c, random_range(40, 150));
      note($sformatf("stop channel %0d", c));
      stop_channel(c);
      wait_beats(c, random_range(20, 200));
      note($sformatf("restart channel %0d", c));
      start_run(c, mark_spacing(cfg_step[c]));
      wait_beats(c, random_range(300, 500));
    end

    // Match every channel from its restart on
    for (int c = 0; c < 4; c++)
      hold_channel(c);
    for (int c = 0; c < 4; c++) begin
      read_epoch(c, "after restart");
      check_restart_latency(c, "after restart");
      check_stop_latency(c, "after restart");
    end

    if (stop_latency_max < 0 || restart_latency_max < 0)
      fail("no stop or restart latency was measured");
    $display("FIGURE stop_latency_max %0d", stop_latency_max);
    $display("FIGURE restart_latency_max %0d", restart_latency_max);
    $display("FIGURE stop_latency_apb_max %0d", stop_latency_apb_max);
    $display("FIGURE restart_latency_apb_max %0d", restart_latency_apb_max);
  endtask

  // presetn alone
  task automatic test_resets_presetn();
    int result;
    int phase;
    int outcome [3] = '{0, 0, 0};
    bit got_prediction;
    bit got_readout;
    logic [31:0] kept_valid;
    int sweep [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 24, 40, 80, 160};
    watchdog_ns = 900000.0;
    power_up();
    program_workload();
    program_channel(3, 32'h0_0100, random_range(0, MODULUS - 1));
    run_all();
    wait_beats(3, 600);
    hold_channel(3);
    read_epoch(3, "before presetn");
    phase = (cfg_offset[3] >> 13) & 7;
    fit_and_check(3, phase);
    kept_valid = fit_valid;

    // Reset in mid-traffic: a readout, a prediction waiting for its words, channels running
    ready_mode = 2;
    ready_percent = 50;
    apb_write(ch_reg(3, CH_READ), 32'h8, 0);
    apb_write(PRED_CTRL, {18'h0, 9'd63, 3'(phase), 2'd3}, 0);
    apb_write(PRED_DATA, random_word(), 0);
    wait_pclk(random_range(5, 150));
    note("presetn in mid-traffic");
    pulse_presetn(PRESETN_MIN);
    access_after_presetn(ID, ID_VALUE);

    got_prediction = 1'b0;
    got_readout = 1'b0;
    repeat (2) begin
      get_packet(400000.0);
      if (packet.size() != 0 && packet[0][31:28] == 3) begin
        got_prediction = 1'b1;
        if (packet.size() != 1 || packet[0] != header_word(3, 3, phase, 1'b0, 1'b1, 0))
          fail($sformatf("prediction waiting for words at presetn gave header %08h and %0d words, expected %08h",
                         packet[0], packet.size(), header_word(3, 3, phase, 1'b0, 1'b1, 0)));
      end else if (packet.size() != 0) begin
        got_readout = 1'b1;
        result = parse_readout(3, 1'b1, 0, 1'b1);
        if (result == READOUT_COMPLETE || result == READOUT_FILLED)
          void'(compare_read(3, 1'b1, 0, "readout cut by presetn"));
        note($sformatf("readout at presetn ended as %0s", result == READOUT_COMPLETE ? "complete" :
                       result == READOUT_FILLED ? "filled" : "error header"));
      end
    end
    if (!got_prediction || !got_readout)
      fail("presetn in mid-traffic: expected one readout packet and one prediction error header");
    clear_all_banks();

    // Check what presetn alone clears and keeps
    check_register_resets();
    check_read(CORE_STAT, 32'h10, 32'h10);
    check_read(CORE_STAT, 32'h0);
    check_read(FIT_VALID, kept_valid);
    check_read(PRED_STAT, 32'h20);
    for (int c = 0; c < 4; c++)
      wait_status(c, STATUS_STOPPED);
    predict_and_check(3, phase, 64, 1'b0);

    // A prediction that has started runs to its end across presetn
    ready_mode = 0;
    queue_prediction(3, phase, 100, 1'b1);
    #1000.0;
    note("presetn during a stalled prediction");
    pulse_presetn(PRESETN_MIN);
    access_after_presetn(ID, ID_VALUE);
    ready_mode = 2;
    ready_percent = 50;
    get_packet(100000.0);
    compare_prediction(3, phase, 100);
    check_read(PRED_STAT, 32'h20);
    ready_mode = 1;

    // Sweep presetn over an access to a core-side register
    ready_mode = 1;
    for (int k = 0; k < 14; k++) begin
      wait_pclk(1);
      apb_free_time = $realtime;
      fork
        apb_read(FIT_VALID, ANY);
        begin
          repeat (k) @(posedge pclk);
          #1.0;
          pulse_presetn(PRESETN_MIN);
        end
      join
      if (!last_aborted && (last_error || last_data != kept_valid))
        fail($sformatf("FIT_VALID access before presetn at cycle %0d: pslverr %0d data %08h", k, last_error,
                       last_data));
      access_after_presetn(FIT_VALID, kept_valid);
      if (last_error || last_data != kept_valid)
        fail($sformatf("FIT_VALID after presetn at cycle %0d: pslverr %0d data %08h", k, last_error, last_data));
    end
    note("presetn swept over a core-side register access");
    expect_quiet(500.0);

    // Sweep presetn over a readout of a held channel, from the command's crossing to its records
    foreach (sweep[i]) begin
      for (int c = 0; c < 4; c++)
        wait_status(c, STATUS_STOPPED);
      apb_write(ch_reg(3, CH_CMD), HOLD, 0);
      wait_status(3, STATUS_HOLD);
      phase = random_range(0, 7);
      apb_write(ch_reg(3, CH_READ), phase, 0);
      repeat (sweep[i]) @(posedge core_clk);
      #(real'(random_range(0, 80)) / 10.0);
      pulse_presetn(PRESETN_MIN);
      take_abortable_readout(3, 1'b0, phase, $sformatf("presetn %0d core cycles into a readout", sweep[i]),
                             result);
      if (result <= READOUT_ERROR)
        outcome[result]++;
      expect_quiet(1500.0);
    end
    note($sformatf("readouts cut by presetn: %0d completed, %0d filled, %0d error headers", outcome[0],
                   outcome[1], outcome[2]));

    // Sweep presetn over the CH_READ access itself; the request may or may not have reached the core side
    for (int k = 0; k < 12; k++) begin
      for (int c = 0; c < 4; c++)
        wait_status(c, STATUS_STOPPED);
      apb_write(ch_reg(3, CH_CMD), HOLD, 0);
      wait_status(3, STATUS_HOLD);
      phase = random_range(0, 7);
      wait_pclk(1);
      apb_free_time = $realtime;
      fork
        apb_write(ch_reg(3, CH_READ), phase, ANY);
        begin
          repeat (k) @(posedge pclk);
          #1.0;
          pulse_presetn(PRESETN_MIN);
        end
      join
      if (!last_aborted && last_error)
        fail($sformatf("CH_READ refused before presetn at access cycle %0d", k));
      #4000.0;
      if (!last_aborted && packet_lengths.size() == 0)
        fail($sformatf("CH_READ completed before presetn at access cycle %0d gave no packet", k));
      if (packet_lengths.size() != 0) begin
        take_abortable_readout(3, 1'b0, phase, $sformatf("presetn at cycle %0d of the CH_READ access", k),
                               result);
        if (result <= READOUT_ERROR)
          outcome[result]++;
      end
      expect_quiet(500.0);
    end
    note($sformatf("readouts cut by presetn, access sweep included: %0d completed, %0d filled, %0d error headers",
                   outcome[0], outcome[1], outcome[2]));

    // Recover fully
    for (int c = 0; c < 4; c++)
      wait_status(c, STATUS_STOPPED);
    program_channel(1, workload_step[1], random_range(0, MODULUS - 1));
    start_run(1, mark_spacing(cfg_step[1]));
    wait_beats(1, 400);
    hold_channel(1);
    read_epoch(1, "after presetn");
    check_restart_latency(1, "after presetn");
  endtask

  // core_rst_n alone
  task automatic test_resets_core();
    int phase;
    logic [31:0] old_cycles;
    int sweep [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 20, 26, 34, 50, 80, 140, 220};
    watchdog_ns = 900000.0;
    power_up();
    program_workload();
    run_all();
    wait_beats(3, 1500);
    hold_channel(3);
    read_epoch(3, "before core_rst_n");

    // core_rst_n alone in the middle of an all-phase readout
    ready_mode = 2;
    ready_percent = 50;
    apb_write(ch_reg(3, CH_READ), 32'h8, 0);
    #(real'(random_range(1000, 5000)));
    note("core_rst_n in mid-readout");
    pulse_core(CORE_RESET_MIN);
    apb_free_time = $realtime;
    apb_read(FIT_VALID, ANY);
    if (!last_error && last_data != 0)
      fail($sformatf("FIT_VALID reads %08h right after core_rst_n", last_data));
    wait_core_up();
    check_read(CORE_STAT, 32'h0);
    check_read(FIT_VALID, 32'h0);
    check_read(FIT_CYCLES, 32'h0);
    check_read(PRED_STAT, 32'h20);
    expect_quiet(3000.0);
    ready_mode = 1;
    read_and_compare(3, 1'b1, 0, "after core_rst_n");

    // Request a readout in the first cycles after core_rst_n
    phase = random_range(0, 7);
    pulse_core(CORE_RESET_MIN);
    apb_free_time = $realtime;
    for (int i = 0; i < 100; i++) begin
      apb_write(ch_reg(3, CH_READ), phase, ANY);
      if (!last_error)
        break;
    end
    if (last_error) begin
      fail("CH_READ stays refused after core_rst_n");
    end else begin
      get_packet(60000.0);
      if (parse_readout(3, 1'b0, phase, 1'b0) == READOUT_COMPLETE)
        void'(compare_read(3, 1'b0, phase, "first readout after core_rst_n"));
    end

    // Hold the core in reset and try every core-side access
    drive_resets(next_presetn, 1'b0);
    fit_valid = 0;
    wait_pclk(10);
    apb_read(CORE_STAT, 1);
    apb_read(FIT_VALID, 1);
    apb_read(FIT_CYCLES, 1);
    apb_write(ch_reg(3, CH_READ), 0, 1);
    apb_write(ch_reg(3, CH_FIT), 0, 1);
    apb_write(PRED_CTRL, 0, 1);
    apb_write(PRED_DATA, 32'h1234_5678, 1);
    check_read(PRED_STAT, 32'h0, 32'h20);
    check_read(ID, ID_VALUE);
    apb_write(ch_reg(3, CH_CMD), HOLD, 0);
    drive_resets(next_presetn, 1'b1);
    wait_core_up();
    check_read(PRED_STAT, 32'h20);
    expect_quiet(1000.0);

    // core_rst_n in mid-fit, with pattern words queued
    phase = random_range(0, 7);
    fit_and_check(3, phase);
    apb_write(ch_reg(3, CH_FIT), (phase + 3) % 8, 0);
    #2000.0;
    check_read(CORE_STAT, 32'h1, 32'h1);
    for (int i = 0; i < 3; i++)
      apb_write(PRED_DATA, random_word(), 0);
    check_read(PRED_STAT, 32'h23);
    note("core_rst_n in mid-fit with three pattern words queued");
    pulse_core(CORE_RESET_MIN);
    wait_core_up();
    check_read(FIT_VALID, 32'h0);
    check_read(PRED_STAT, 32'h20);
    apb_write(PRED_CTRL, {18'h0, 9'd40, 3'(phase), 2'd3}, 1);
    apb_write(PRED_CTRL, {18'h0, 9'd40, 3'((phase + 3) % 8), 2'd3}, 1);
    expect_quiet(2000.0);
    fit_and_check(3, phase);
    predict_and_check(3, phase, 90, 1'b0);
    old_cycles = 0;

    // Sweep core_rst_n over an access to a core-side register
    for (int k = 0; k < 26; k++) begin
      apb_read(FIT_CYCLES, 0);
      old_cycles = last_data;
      wait_pclk(1);
      apb_free_time = $realtime;
      fork
        apb_read(FIT_CYCLES, ANY);
        begin
          repeat (k) @(posedge core_clk);
          #(real'(random_range(0, 80)) / 10.0);
          pulse_core(CORE_RESET_MIN);
        end
      join
      if (!last_error && last_data != old_cycles && last_data != 0)
        fail($sformatf("FIT_CYCLES access with core_rst_n at cycle %0d reads %08h", k, last_data));
      wait_core_up();
      check_read(FIT_CYCLES, 32'h0);
      check_read(FIT_VALID, 32'h0);
    end
    note("core_rst_n swept over a core-side register access");
    expect_quiet(1000.0);

    // Sweep core_rst_n over a readout, then read again
    foreach (sweep[i]) begin
      phase = random_range(0, 7);
      apb_write(ch_reg(3, CH_READ), phase, 0);
      repeat (sweep[i]) @(posedge core_clk);
      #(real'(random_range(0, 80)) / 10.0);
      pulse_core(CORE_RESET_MIN);
      wait_core_up();
      #1500.0;
      if (packet_lengths.size() != 0) begin
        get_packet();
        if (parse_readout(3, 1'b0, phase, 1'b0) == READOUT_COMPLETE)
          void'(compare_read(3, 1'b0, phase, "readout finished before core_rst_n"));
      end
      expect_quiet(0.0);
      read_and_compare(3, 1'b0, random_range(0, 7), $sformatf("readout after core_rst_n at cycle %0d", sweep[i]));
    end
    note("core_rst_n swept over a readout");

    // Sweep core_rst_n over the CH_READ access itself: no packet may come out of it afterwards
    for (int k = 0; k < 30; k++) begin
      phase = random_range(0, 7);
      wait_pclk(1);
      apb_free_time = $realtime;
      fork
        apb_write(ch_reg(3, CH_READ), phase, ANY);
        begin
          repeat (k) @(posedge core_clk);
          #(real'(random_range(0, 80)) / 10.0);
          pulse_core(CORE_RESET_MIN);
        end
      join
      wait_core_up();
      expect_quiet(3000.0);
    end
    read_and_compare(3, 1'b1, 0, "all phases after the core_rst_n sweeps");
    note("core_rst_n swept over a CH_READ access");

    // The running channels kept their bins through every core reset
    for (int c = 0; c < 3; c++)
      hold_channel(c);
    for (int c = 0; c < 3; c++)
      read_epoch(c, "through core_rst_n");
  endtask

  // Mini flow on channel 3 after both resets
  task automatic recover_and_check(string what);
    int phase;
    for (int c = 0; c < 4; c++)
      wait_status(c, STATUS_STOPPED);
    check_read(FIT_VALID, 32'h0);
    check_read(PRED_STAT, 32'h20);
    program_channel(3, 32'h0_2A00, random_range(0, MODULUS - 1));
    start_run(3, mark_spacing(cfg_step[3]));
    wait_beats(3, 400);
    hold_channel(3);
    read_epoch(3, what);
    check_restart_latency(3, what);
    phase = random_range(0, 7);
    fit_and_check(3, phase);
    predict_and_check(3, phase, random_range(1, 100), random_range(0, 1));
  endtask

  // Both resets together
  task automatic test_resets_both();
    int phase;
    int result;
    int sweep [$] = '{0, 2, 4, 6, 9, 14, 40};
    real presetn_length [4] = '{PRESETN_MIN, PRESETN_MIN, PRESETN_MIN, 25.0 * PCLK_PERIOD};
    real core_length [4] = '{CORE_RESET_MIN, PRESETN_MIN, 3.0 * PRESETN_MIN, CORE_RESET_MIN};
    watchdog_ns = 900000.0;
    power_up();

    for (int round = 0; round < 4; round++) begin
      program_workload();
      program_channel(3, 32'h0_0100, random_range(0, MODULUS - 1));
      run_all();
      wait_beats(3, 300);
      hold_channel(3);
      read_epoch(3, "before both resets");
      phase = (cfg_offset[3] >> 13) & 7;
      if (round == 3) begin
        // Reset in the middle of a fit
        apb_write(ch_reg(3, CH_FIT), phase, 0);
      end else begin
        fit_and_check(3, phase);
        ready_mode = 2;
        ready_percent = 40;
        apb_write(ch_reg(3, CH_READ), 32'h8, 0);
        apb_write(PRED_CTRL, {18'h0, 9'd200, 3'(phase), 2'd3}, 0);
        for (int i = 0; i < 7; i++)
          apb_write(PRED_DATA, random_word(), 0);
      end
      // Reset while the fit still reads its 127 records
      wait_pclk((round == 3) ? random_range(2, 20) : random_range(2, 200));
      note($sformatf("both resets, presetn %0.1f ns, core_rst_n %0.1f ns", presetn_length[round],
                     core_length[round]));
      pulse_both(presetn_length[round], core_length[round]);
      if (presetn_length[round] >= core_length[round])
        access_after_presetn(ID, ID_VALUE);
      clear_all_banks();
      wait_core_up();
      check_register_resets();
      check_read(CORE_STAT, 32'h0);
      expect_quiet(2000.0);
      ready_mode = 1;
      recover_and_check($sformatf("after both resets, round %0d", round));
      for (int c = 0; c < 4; c++)
        apb_write(ch_reg(c, CH_CMD), STOP, 0);
      for (int c = 0; c < 4; c++)
        wait_status(c, STATUS_STOPPED);
      clear_all_banks();
    end

    // Sweep both resets over an access to a core-side register
    for (int k = 0; k < 12; k++) begin
      logic [31:0] valid_before = fit_valid;
      wait_pclk(1);
      apb_free_time = $realtime;
      fork
        apb_read(FIT_VALID, ANY);
        begin
          repeat (k) @(posedge pclk);
          #1.0;
          pulse_both(PRESETN_MIN, CORE_RESET_MIN);
        end
      join
      if (!last_aborted && !last_error && last_data != valid_before && last_data != 0)
        fail($sformatf("FIT_VALID access before both resets at cycle %0d: pslverr %0d data %08h", k, last_error,
                       last_data));
      access_after_presetn(ID, ID_VALUE);
      wait_core_up();
      check_read(FIT_VALID, 32'h0);
    end
    note("both resets swept over a core-side register access");
    expect_quiet(500.0);

    // Sweep both resets over a readout of a held channel
    foreach (sweep[i]) begin
      apb_write(ch_reg(2, CH_CMD), HOLD, 0);
      wait_status(2, STATUS_HOLD);
      phase = random_range(0, 7);
      apb_write(ch_reg(2, CH_READ), phase, 0);
      repeat (sweep[i]) @(posedge core_clk);
      #(real'(random_range(0, 80)) / 10.0);
      pulse_both(PRESETN_MIN, CORE_RESET_MIN);
      access_after_presetn(ID, ID_VALUE);
      wait_core_up();
      expect_quiet(1500.0);
      for (int c = 0; c < 4; c++)
        wait_status(c, STATUS_STOPPED);
    end
    note("both resets swept over a readout");
    recover_and_check("after the sweep");
  endtask

  // Readout and backpressure
  task automatic test_readout();
    int base;
    int phase;
    watchdog_ns = 900000.0;
    power_up();

    // Play the model's bin cases, one per channel
    for (int c = 0; c < 4; c++) begin
      base = c * BIN_CASE_WORDS;
      program_channel(c, bin_vectors[base], bin_vectors[base + 1]);
      mark_period[c] = 0;
      apb_write(ch_reg(c, CH_CMD), RUN, 0);
      run_reference[c] = reference_beat(c, apb_done_time);
    end
    for (int c = 0; c < 4; c++)
      wait_status(c, STATUS_RUN);
    wait_beats(0, 20);
    note("play the model's bin cases on the four channels");
    for (int c = 0; c < 4; c++) begin
      case_index[c] = 0;
      case_number[c] = c;
      case_active[c] = 1'b1;
    end
    wait_beats(0, BIN_CASE_BEATS + 20);
    for (int c = 0; c < 4; c++) begin
      apb_read(ch_reg(c, CH_STATUS), 0);
      if (last_data[5] != bin_vectors[c * BIN_CASE_WORDS + 2][1])
        fail($sformatf("channel %0d locked flag %0d while running, expected %0d", c, last_data[5],
                       bin_vectors[c * BIN_CASE_WORDS + 2][1]));
    end
    for (int c = 0; c < 4; c++)
      hold_channel(c);
    ready_mode = 2;
    ready_percent = 75;
    for (int c = 0; c < 4; c++) begin
      read_window(c, case_first_beat[c], case_first_beat[c], hold_reference[c] - 8, hold_reference[c] + 40,
                  $sformatf("bin case %0d", c));
      check_channel_flags(c, STATUS_HOLD);
    end

    // One-phase readouts under different backpressure
    note("one-phase readouts with res_tready at 10%, 90%, high and with long stalls");
    ready_percent = 10;
    read_and_compare(0, 1'b0, random_range(0, 7), "ready 10%");
    ready_percent = 90;
    read_and_compare(1, 1'b0, random_range(0, 7), "ready 90%");
    ready_mode = 1;
    read_and_compare(2, 1'b0, random_range(0, 7), "ready high");
    fork
      read_and_compare(3, 1'b0, random_range(0, 7), "long stalls");
      begin
        repeat (3) begin
          ready_mode = 0;
          #(real'(random_range(500, 3000)));
          ready_mode = 2;
          ready_percent = 50;
          #(real'(random_range(200, 800)));
        end
        ready_mode = 1;
      end
    join
    ready_mode = 1;

    // Stop clears the saturation flag; hold from stopped gives empty bins
    note("stop, hold from stopped and a last all-phase readout");
    stop_channel(1);
    check_channel_flags(1, STATUS_STOPPED);
    apb_write(ch_reg(1, CH_CMD), HOLD, 0);
    wait_status(1, STATUS_HOLD);
    read_and_compare(1, 1'b0, random_range(0, 7), "hold from stopped");
    ready_mode = 2;
    ready_percent = 60;
    read_and_compare(0, 1'b1, 0, "all phases again");
    ready_mode = 1;
  endtask

  // Register errors
  task automatic test_apb_errors();
    int unmapped [$] = '{12'h01C, 12'h020, 12'h040, 12'h0FC, 12'h118, 12'h11C, 12'h13C, 12'h178, 12'h180,
                         12'h1A0, 12'h200, 12'h800, 12'hFFC};
    int read_only [$] = '{ID, CORE_STAT, FIT_VALID, FIT_CYCLES, PRED_STAT};
    int phase;
    watchdog_ns = 900000.0;
    power_up();

    // Identification, ignored address bits and reset values
    check_read(12'h001, ID_VALUE);
    check_read(12'h003, ID_VALUE);
    check_register_resets();
    check_read(CORE_STAT, 32'h0);
    check_read(FIT_VALID, 32'h0);
    check_read(FIT_CYCLES, 32'h0);
    note("reset values checked");

    // Unmapped addresses, read-only writes, write-only reads
    foreach (unmapped[i]) begin
      check_refused_read(unmapped[i]);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF, 1);
    for (int c = 0; c < 4; c++)
      apb_write(ch_reg(c, CH_STATUS), 32'hFFFF_FFFF, 1);
    check_refused_read(PRED_CTRL);
    check_refused_read(PRED_DATA);
    for (int c = 0; c < 4; c++) begin
      check_refused_read(ch_reg(c, CH_READ));
      check_refused_read(ch_reg(c, CH_FIT));
    end
    check_read(ID, ID_VALUE);
    check_register_resets();
    check_read(PRED_STAT, 32'h20);
    for (int c = 0; c < 4; c++)
      check_read(ch_reg(c, CH_STATUS), 32'h0);
    note("unmapped, read-only and write-only accesses checked");

    // Command code 3 and ignored upper bits
    apb_write(ch_reg(0, CH_CMD), 3, 1);
    check_read(ch_reg(0, CH_CMD), STOP);
    apb_write(ch_reg(0, CH_CMD), 32'hFFFF_FFFC, 0);
    check_read(ch_reg(0, CH_CMD), STOP);

    // Step and offset ranges
    apb_write(ch_reg(1, CH_STEP), 0, 1);
    apb_write(ch_reg(1, CH_STEP), MODULUS, 1);
    apb_write(ch_reg(1, CH_STEP), 32'hFFFF_FFFF, 1);
    apb_write(ch_reg(1, CH_OFFSET), MODULUS, 1);
    apb_write(ch_reg(1, CH_OFFSET), 32'h007F_FFFF, 1);
    check_read(ch_reg(1, CH_STEP), 1);
    check_read(ch_reg(1, CH_OFFSET), 0);
    apb_write(ch_reg(1, CH_STEP), 32'hFF80_0000 | (MODULUS - 1), 0);
    check_read(ch_reg(1, CH_STEP), MODULUS - 1);
    apb_write(ch_reg(1, CH_OFFSET), MODULUS - 1, 0);
    check_read(ch_reg(1, CH_OFFSET), MODULUS - 1);
    program_workload();
    note("step and offset ranges checked");

    // Readout and fit outside hold
    apb_write(ch_reg(0, CH_READ), 0, 1);
    apb_write(ch_reg(0, CH_FIT), 0, 1);
    apb_write(PRED_CTRL, 0, 1);

    // RUN then CH_STEP, CH_OFFSET or CH_READ back to back
    mark_all[0] = 1'b1;
    apb_write(ch_reg(0, CH_CMD), RUN, 0);
    run_reference[0] = reference_beat(0, apb_done_time);
    apb_write(ch_reg(0, CH_STEP), 32'h0_0200, 1);
    apb_write(ch_reg(0, CH_OFFSET), 32'h0_0200, 1);
    apb_write(ch_reg(0, CH_READ), 0, 1);
    apb_write(ch_reg(0, CH_FIT), 0, 1);
    mark_until[0] = beat_count[0] + 15;
    mark_all[0] = 1'b0;
    mark_period[0] = mark_spacing(cfg_step[0]);
    next_mark[0] = beat_count[0] + mark_period[0];
    check_read(ch_reg(0, CH_STEP), cfg_step[0]);
    check_read(ch_reg(0, CH_OFFSET), cfg_offset[0]);
    for (int c = 1; c < 4; c++)
      start_run(c, mark_spacing(cfg_step[c]));
    wait_status(0, STATUS_RUN);
    apb_write(ch_reg(0, CH_STEP), 32'h0_0200, 1);
    apb_write(ch_reg(0, CH_READ), 0, 1);
    wait_beats(0, 500);

    // HOLD then CH_READ back to back, while the status still reports run
    apb_write(ch_reg(0, CH_CMD), HOLD, 0);
    hold_reference[0] = reference_beat(0, apb_done_time);
    apb_write(ch_reg(0, CH_READ), 0, 1);
    apb_write(ch_reg(0, CH_FIT), 0, 1);
    apb_write(ch_reg(0, CH_STEP), 32'h0_0200, 1);
    wait_status(0, STATUS_HOLD);
    apb_write(ch_reg(0, CH_STEP), 32'h0_0200, 1);
    expect_quiet(1000.0);
    read_epoch(0, "after refused requests");

    // STOP then CH_STEP back to back, while the status still reports run
    apb_write(ch_reg(1, CH_CMD), STOP, 0);
    apb_write(ch_reg(1, CH_STEP), 32'h0_0300, 1);
    apb_write(ch_reg(1, CH_OFFSET), 32'h0_0300, 1);
    wait_status(1, STATUS_STOPPED);
    bank_clear(1);
    program_channel(1, 32'h0_0300, 32'h0_0300);

    // One readout or fit at a time
    hold_channel(2);
    read_epoch(2, "second channel in hold");
    ready_mode = 0;
    apb_write(ch_reg(0, CH_READ), 32'h8, 0);
    apb_write(ch_reg(2, CH_READ), 0, 1);
    apb_write(ch_reg(0, CH_READ), 0, 1);
    apb_write(ch_reg(2, CH_FIT), 0, 1);
    check_read(CORE_STAT, 32'h8, 32'hD);
    ready_mode = 2;
    ready_percent = 80;
    get_packet(400000.0);
    if (parse_readout(0, 1'b1, 0, 1'b0) == READOUT_COMPLETE)
      void'(compare_read(0, 1'b1, 0, "readout with refused requests"));
    ready_mode = 1;

    // Prediction from an invalid set
    phase = random_range(0, 7);
    apb_write(PRED_CTRL, {18'h0, 9'd10, 3'(phase), 2'd2}, 1);
    apb_write(ch_reg(2, CH_FIT), phase, 0);
    #1000.0;
    check_read(CORE_STAT, 32'h1, 32'h1);
    apb_write(ch_reg(2, CH_FIT), phase, 1);
    apb_write(ch_reg(0, CH_READ), 0, 1);
    apb_write(PRED_CTRL, {18'h0, 9'd10, 3'(phase), 2'd2}, 1);
    get_packet(400000.0);
    load_fit_operands(2, phase);
    reference_fit();
    if (packet.size() != 10 || packet[0] != header_word(2, 2, phase, 1'b0, 1'b0, 9))
      fail($sformatf("fit packet header %08h, %0d words", packet.size() ? packet[0] : 0, packet.size()));
    else
      for (int i = 0; i < 9; i++) begin
        coefficient[2][phase][i] = fit_w[i];
        if (packet[i + 1] != fit_w[i])
          fail($sformatf("fit w%0d is %08h, expected %08h", i, packet[i + 1], fit_w[i]));
      end
    fit_valid |= 1 << (16 + phase);
    check_read(FIT_VALID, fit_valid);
    apb_write(PRED_CTRL, {18'h0, 9'd10, 3'((phase + 1) % 8), 2'd2}, 1);
    apb_write(PRED_CTRL, {18'h0, 9'd10, 3'(phase), 2'd1}, 1);

    // Predictor busy while waiting for its words
    apb_write(PRED_CTRL, {18'h0, 9'd63, 3'(phase), 2'd2}, 0);
    apb_write(PRED_CTRL, {18'h0, 9'd63, 3'(phase), 2'd2}, 1);
    check_read(CORE_STAT, 32'h4, 32'h5);

    // The refusal rules do not name a busy predictor for CH_FIT, so a fit may run beside the waiting
    // prediction; the bins are unchanged, so both must still give the same coefficients
    apb_write(ch_reg(2, CH_FIT), phase, ANY);
    if (!last_error) begin
      note("CH_FIT accepted while a prediction waits for its words");
      get_packet(400000.0);
      if (packet.size() != 10 || packet[0] != header_word(2, 2, phase, 1'b0, 1'b0, 9))
        fail($sformatf("fit beside a prediction: header %08h, %0d words", packet.size() ? packet[0] : 0,
                       packet.size()));
      else
        for (int i = 0; i < 9; i++)
          if (packet[i + 1] != coefficient[2][phase][i])
            fail($sformatf("fit beside a prediction: w%0d is %08h, expected %08h", i, packet[i + 1],
                           coefficient[2][phase][i]));
    end
    for (int t = 0; t < 512; t++)
      predict_bit[t] = 1'b0;
    for (int i = 0; i < 2; i++) begin
      logic [31:0] bits = random_word();
      for (int t = 0; t < 32; t++)
        predict_bit[32 * i + t] = bits[t];
      apb_write(PRED_DATA, bits, 0);
    end
    predict_length = 64;
    for (int i = 0; i < 9; i++)
      predict_w[i] = coefficient[2][phase][i];
    reference_predict();
    get_packet(100000.0);
    compare_prediction(2, phase, 64);

    // Pattern FIFO full, then a 512-bit prediction empties it
    for (int i = 0; i < 16; i++) begin
      logic [31:0] bits = random_word();
      for (int t = 0; t < 32; t++)
        predict_bit[32 * i + t] = bits[t];
      apb_write(PRED_DATA, bits, 0);
    end
    check_read(PRED_STAT, 32'h30);
    apb_write(PRED_DATA, 32'h5A5A_5A5A, 1);
    check_read(PRED_STAT, 32'h30);
    apb_write(PRED_CTRL, {18'h0, 9'd511, 3'(phase), 2'd2}, 0);
    predict_length = 512;
    reference_predict();
    get_packet(100000.0);
    compare_prediction(2, phase, 512);
    check_read(PRED_STAT, 32'h20);

    // core_rst_n in mid-fit, then a prediction request
    apb_write(ch_reg(2, CH_FIT), phase, 0);
    #1500.0;
    pulse_core(CORE_RESET_MIN);
    wait_core_up();
    check_read(FIT_VALID, 32'h0);
    apb_write(PRED_CTRL, {18'h0, 9'd10, 3'(phase), 2'd2}, 1);
    expect_quiet(2000.0);
    check_read(CORE_STAT, 32'h0);
    note("refused requests checked");
  endtask

  // Cases from the design review
  task automatic test_review_cases();
    int phase;
    int result;
    int delay;
    bit seen_readout;
    bit seen_prediction;
    watchdog_ns = 1200000.0;
    power_up();
    program_workload();
    run_all();
    wait_beats(0, 600);

    // Stop after a full readout, restart and read again
    hold_channel(0);
    read_epoch(0, "full readout before stop");
    stop_channel(0);
    start_run(0, mark_spacing(cfg_step[0]));
    expect_quiet(2000.0);
    wait_beats(0, 300);
    hold_channel(0);
    read_epoch(0, "readout after restart");
    check_restart_latency(0, "after a full readout");

    // core_rst_n alone in mid-readout
    ready_mode = 2;
    ready_percent = 50;
    phase = random_range(0, 7);
    apb_write(ch_reg(0, CH_READ), phase, 0);
    #(real'(random_range(300, 1500)));
    pulse_core(CORE_RESET_MIN);
    wait_core_up();
    expect_quiet(2000.0);
    read_and_compare(0, 1'b0, phase, "readout after core_rst_n");
    ready_mode = 1;

    // STOP during a backpressured readout
    hold_channel(1);
    read_epoch(1, "before backpressured stop");
    ready_mode = 0;
    apb_write(ch_reg(1, CH_READ), 32'h8, 0);
    #3000.0;
    note("STOP while the readout is stalled");
    apb_write(ch_reg(1, CH_CMD), STOP, 0);
    #3000.0;
    ready_mode = 2;
    ready_percent = 60;
    get_packet(400000.0);
    if (parse_readout(1, 1'b1, 0, 1'b0) == READOUT_COMPLETE)
      void'(compare_read(1, 1'b1, 0, "readout stalled across a STOP"));
    wait_status(1, STATUS_STOPPED);
    bank_clear(1);
    ready_mode = 1;

    // RUN during a backpressured readout
    start_run(1, mark_spacing(cfg_step[1]));
    wait_beats(1, 300);
    hold_channel(1);
    read_epoch(1, "before backpressured run");
    ready_mode = 0;
    phase = random_range(0, 7);
    apb_write(ch_reg(1, CH_READ), phase, 0);
    #2000.0;
    note("RUN while the readout is stalled");
    fork
      start_run_delayed(1, mark_spacing(cfg_step[1]));
      begin
        #3000.0;
        ready_mode = 2;
      end
    join
    get_packet(100000.0);
    if (parse_readout(1, 1'b0, phase, 1'b0) == READOUT_COMPLETE)
      void'(compare_read(1, 1'b0, phase, "readout stalled across a RUN"));
    ready_mode = 1;
    wait_beats(1, 300);
    hold_channel(1);
    read_window(1, run_reference[1] - 8, mark_until[1] + 5, hold_reference[1] - 8, hold_reference[1] + 40,
                "after backpressured run");

    // Restart from stopped with the first mark at a random later beat
    stop_channel(2);
    delay = random_range(120, 300);
    start_run_late_mark(2, delay, mark_spacing(cfg_step[2]));
    wait_status(2, STATUS_RUN);
    if (beat_count[2] < run_reference[2] + delay - 20) begin
      check_read(ch_reg(2, CH_STATUS), 32'h0, 32'h20);
    end
    wait_beats(2, delay + 300);
    check_read(ch_reg(2, CH_STATUS), 32'h20, 32'h20);
    hold_channel(2);
    read_epoch(2, "late mark after restart");
    if (window_first[2] >= 0 && window_first[2] != run_reference[2] + delay)
      fail($sformatf("accumulation began at beat %0d, the first mark is beat %0d", window_first[2],
                     run_reference[2] + delay));

    // Resume from hold: accumulation waits for the next mark
    delay = random_range(20, 200);
    start_run_late_mark(2, delay, mark_spacing(cfg_step[2]));
    wait_beats(2, delay + 300);
    hold_channel(2);
    read_window(2, run_reference[2] - 8, run_reference[2] + delay + 8, hold_reference[2] - 8,
                hold_reference[2] + 40, "resume from hold");
    if (window_first[2] >= 0 && window_first[2] != run_reference[2] + delay)
      fail($sformatf("accumulation resumed at beat %0d, the first mark is beat %0d", window_first[2],
                     run_reference[2] + delay));

    // Readout and RUN written back to back
    phase = random_range(0, 7);
    apb_write(ch_reg(2, CH_READ), phase, 0);
    start_run_delayed(2, mark_spacing(cfg_step[2]));
    take_abortable_readout(2, 1'b0, phase, "readout then RUN", result);
    wait_beats(2, 300);
    hold_channel(2);
    read_window(2, run_reference[2] - 8, mark_until[2] + 5, hold_reference[2] - 8, hold_reference[2] + 40,
                "after readout and RUN");

    // RUN, HOLD and CH_READ back to back: the hold status still stands when the request is checked
    phase = random_range(0, 7);
    mark_all[2] = 1'b1;
    apb_write(ch_reg(2, CH_CMD), RUN, 0);
    run_reference[2] = reference_beat(2, apb_done_time);
    apb_write(ch_reg(2, CH_CMD), HOLD, 0);
    hold_reference[2] = reference_beat(2, apb_done_time);
    apb_write(ch_reg(2, CH_READ), phase, ANY);
    if (!last_error)
      take_abortable_readout(2, 1'b0, phase, "RUN, HOLD and CH_READ", result);
    else
      note("RUN, HOLD and CH_READ: readout refused at the register");

    // Let the status settle, since the first hold it shows may predate the RUN
    #2000.0;
    wait_status(2, STATUS_HOLD);
    mark_until[2] = beat_count[2] + 20;
    mark_all[2] = 1'b0;
    read_window(2, run_reference[2] - 8, mark_until[2] + 5, hold_reference[2] - 8, mark_until[2] + 40,
                "after RUN, HOLD and CH_READ", 1'b1);

    // Readout and prediction packets ready together
    phase = random_range(0, 7);
    fit_and_check(2, phase);
    ready_mode = 0;
    apb_write(ch_reg(2, CH_READ), (phase + 1) % 8, 0);
    predict_length = 40;
    for (int i = 0; i < 9; i++)
      predict_w[i] = coefficient[2][phase][i];
    begin
      logic [31:0] bits [2];
      bits[0] = random_word();
      bits[1] = random_word();
      for (int t = 0; t < 512; t++)
        predict_bit[t] = (t < 40) ? bits[t / 32][t % 32] : 1'b0;
      apb_write(PRED_CTRL, {18'h0, 9'd39, 3'(phase), 2'd2}, 0);
      apb_write(PRED_DATA, bits[0], 0);
      apb_write(PRED_DATA, bits[1], 0);
    end
    reference_predict();
    #2000.0;
    ready_mode = 2;
    ready_percent = 70;
    seen_readout = 1'b0;
    seen_prediction = 1'b0;
    repeat (2) begin
      get_packet(100000.0);
      if (packet.size() != 0 && packet[0][31:28] == 3) begin
        seen_prediction = 1'b1;
        compare_prediction(2, phase, 40);
      end else if (packet.size() != 0) begin
        seen_readout = 1'b1;
        if (parse_readout(2, 1'b0, (phase + 1) % 8, 1'b0) == READOUT_COMPLETE)
          void'(compare_read(2, 1'b0, (phase + 1) % 8, "readout beside a prediction"));
      end
    end
    if (!seen_readout || !seen_prediction)
      fail("readout and prediction requested together did not give one packet each");
    ready_mode = 1;

    // Pattern words queued before core_rst_n are discarded
    for (int i = 0; i < 4; i++)
      apb_write(PRED_DATA, 32'hFFFF_FFFF, 0);
    check_read(PRED_STAT, 32'h24);
    pulse_core(CORE_RESET_MIN);
    wait_core_up();
    check_read(PRED_STAT, 32'h20);
    fit_and_check(2, phase);
    predict_and_check(2, phase, 70, 1'b0);

    // presetn alone during a readout of known bins
    hold_channel(3);
    read_epoch(3, "before presetn");
    ready_mode = 2;
    ready_percent = 50;
    apb_write(ch_reg(3, CH_READ), 32'h8, 0);
    #(real'(random_range(2000, 6000)));
    note("presetn during a readout");
    pulse_presetn(PRESETN_MIN);
    access_after_presetn(ch_reg(3, CH_STEP), 1);
    take_abortable_readout(3, 1'b1, 0, "readout cut by presetn", result);
    if (result == READOUT_FILLED || result == READOUT_ERROR)
      check_read(CORE_STAT, 32'h10, 32'h10);
    clear_all_banks();
    ready_mode = 1;

    // presetn alone during a fit
    for (int c = 0; c < 4; c++)
      wait_status(c, STATUS_STOPPED);
    program_workload();
    run_all();
    wait_beats(2, 1500);
    hold_channel(2);
    read_epoch(2, "before a fit cut by presetn");
    phase = random_range(0, 7);
    apb_write(ch_reg(2, CH_FIT), phase, 0);
    fit_valid &= ~(1 << (16 + phase));
    #(real'(random_range(100, 600)));
    note("presetn during a fit");
    pulse_presetn(PRESETN_MIN);
    get_packet(400000.0);
    if (packet.size() == 1 && packet[0] == header_word(2, 2, phase, 1'b0, 1'b1, 0)) begin
      note("fit cut by presetn sent an error header");
      check_read(CORE_STAT, 32'h12, 32'h13);
      check_read(FIT_VALID, fit_valid);
    end else begin
      load_fit_operands(2, phase);
      reference_fit();
      if (packet.size() != 10 || packet[0] != header_word(2, 2, phase, 1'b0, 1'b0, 9))
        fail($sformatf("fit cut by presetn: header %08h, %0d words", packet.size() ? packet[0] : 0,
                       packet.size()));
      else
        for (int i = 0; i < 9; i++)
          if (packet[i + 1] != fit_w[i])
            fail($sformatf("fit finished across presetn: w%0d is %08h, expected %08h", i, packet[i + 1],
                           fit_w[i]));
      note("fit finished before presetn reached its channel");
    end
    clear_all_banks();
    expect_quiet(1000.0);
  endtask

  // Fits of dense, sparse and empty phases, and predictions of every length class
  task automatic test_fits();
    int phase;
    int empty_phase;
    logic [31:0] dense_cycles;
    watchdog_ns = 900000.0;
    power_up();
    program_channel(0, 32'h0_E5A3, random_range(0, MODULUS - 1));
    program_channel(1, 32'h1_0000, random_range(0, MODULUS - 1));
    start_run(0, 0);
    start_run(1, 0);
    wait_beats(0, 6000);
    hold_channel(0);
    hold_channel(1);
    read_epoch(0, "dense");
    read_epoch(1, "one phase");

    // Dense phases, a sparse one and an empty one
    phase = random_range(0, 7);
    fit_and_check(0, phase);
    fit_and_check(0, (phase + 5) % 8);
    empty_phase = -1;
    for (int p = 0; p < 8 && empty_phase < 0; p++) begin
      load_fit_operands(1, p);
      reference_fit();
      if (fit_observations == 0)
        empty_phase = p;
    end
    fit_and_check(1, (cfg_offset[1] >> 13) & 7);
    dense_cycles = last_data;

    // An empty phase must report a shorter fit than a full one
    if (empty_phase < 0) begin
      fail("channel 1 has no empty phase to fit");
    end else begin
      fit_and_check(1, empty_phase);
      if (last_data >= dense_cycles)
        fail($sformatf("FIT_CYCLES %0d for an empty phase, %0d for a full one", last_data, dense_cycles));
    end

    // Predictions of one bit, one word, a word and a bit, and the longest
    ready_mode = 1;
    predict_and_check(0, phase, 1, 1'b0);
    predict_and_check(0, phase, 32, 1'b1);
    predict_and_check(0, phase, 33, 1'b0);
    ready_mode = 2;
    ready_percent = 60;
    predict_and_check(0, (phase + 5) % 8, 512, 1'b0);
    ready_mode = 1;
    predict_and_check(1, (cfg_offset[1] >> 13) & 7, 127, 1'b1);

    // A fit and a readout wait behind a stalled prediction
    overlap_packets(0, phase, 1, (cfg_offset[1] >> 13) & 7, 0, random_range(0, 7));
  endtask

  // Hold res_tready low through a 512-value prediction while a fit finishes and a readout is requested,
  // then release it. Every packet must come out whole and exact, in any order.
  task automatic overlap_packets(int c, int phase, int fit_channel, int fit_phase, int read_channel,
                                 int read_phase);
    int expected [9];
    int observations;
    int elapsed;
    longint start;
    real limit;
    bit read_open;
    bit seen [4] = '{0, 0, 0, 0};
    string order;
    int flag = 1 << (8 * fit_channel + fit_phase);

    ready_mode = 0;
    queue_prediction(c, phase, 512, 1'b1);
    limit = $realtime + 5000.0;
    while (!stream_sampled_valid && $realtime < limit)
      @(posedge core_clk);
    if (!stream_sampled_valid)
      fail("prediction header does not reach the stream");

    // Fit while the prediction is stalled; the valid flag rises with the last coefficient write
    apb_write(ch_reg(fit_channel, CH_FIT), fit_phase, 0);
    start = core_cycle;
    fit_valid &= ~flag;
    load_fit_operands(fit_channel, fit_phase);
    reference_fit();
    expected = fit_w;
    observations = fit_observations;
    limit = $realtime + 200000.0;
    do
      apb_read(FIT_VALID, 0);
    while ((last_data & flag) == 0 && $realtime < limit);
    elapsed = int'(core_cycle - start);
    if ((last_data & flag) == 0)
      fail($sformatf("fit of channel %0d phase %0d beside a stalled prediction does not finish", fit_channel,
                     fit_phase));
    fit_valid |= flag;
    for (int i = 0; i < 9; i++)
      coefficient[fit_channel][fit_phase][i] = expected[i];
    check_read(CORE_STAT, 32'h5, 32'hD);

    // Add a readout, so that all three sources wait at once
    apb_write(ch_reg(read_channel, CH_READ), read_phase, ANY);
    read_open = !last_error;
    if (!read_open)
      note("CH_READ refused while a fit packet waits");
    #2000.0;
    note($sformatf("release the stream: prediction, fit%0s waiting", read_open ? " and readout" : ""));
    ready_mode = 2;
    ready_percent = 60;
    order = "";
    repeat (read_open ? 3 : 2) begin
      get_packet(100000.0);
      if (packet.size() == 0)
        continue;
      order = {order, " ", packet[0][31:28] == 1 ? "readout" : packet[0][31:28] == 2 ? "fit" : "prediction"};
      if (seen[packet[0][29:28]])
        fail($sformatf("second packet of type %0d, header %08h", packet[0][31:28], packet[0]));
      seen[packet[0][29:28]] = 1'b1;
      case (packet[0][31:28])
        1: if (parse_readout(read_channel, 1'b0, read_phase, 1'b0) == READOUT_COMPLETE)
             void'(compare_read(read_channel, 1'b0, read_phase, "readout behind a stalled prediction"));
        2: begin
          if (packet.size() != 10 || packet[0] != header_word(2, fit_channel, fit_phase, 1'b0, 1'b0, 9))
            fail($sformatf("fit behind a stalled prediction: header %08h, %0d words", packet[0], packet.size()));
          else
            for (int i = 0; i < 9; i++)
              if (packet[i + 1] != expected[i])
                fail($sformatf("fit behind a stalled prediction: w%0d is %08h, expected %08h", i,
                               packet[i + 1], expected[i]));
        end
        3: compare_prediction(c, phase, 512);
        default: fail($sformatf("packet with header %08h", packet[0]));
      endcase
    end
    note($sformatf("packets came in the order%s", order));
    if (!seen[2] || !seen[3] || (read_open && !seen[1]))
      fail($sformatf("packets behind a stalled prediction: readout %0d, fit %0d, prediction %0d", seen[1],
                     seen[2], seen[3]));
    ready_mode = 1;
    check_read(FIT_VALID, fit_valid);

    // The fit ended before the flag was seen, so FIT_CYCLES is below that count
    apb_read(FIT_CYCLES, 0);
    fit_observations = observations;
    check_fit_cycles(last_data, elapsed, 1'b0);
    note($sformatf("fit beside a prediction: FIT_CYCLES %0d, flag seen after %0d cycles", last_data, elapsed));
  endtask

  // Steps that bring each lane back to a bin every third, every second or every beat, or a free one
  function automatic int hazard_step(int kind);
    case (kind)
      0: return MODULUS / 12 + random_range(1, 40);
      1: return MODULUS / 8 + random_range(1, 40);
      2: return MODULUS / 4 + random_range(1, 40);
      default: return random_range(1, MODULUS - 1);
    endcase
  endfunction

  // Run every channel from a late first mark, mark 1 to 3 beats apart for a while, then let the lanes
  // step on their own, and compare every bin
  task automatic lane_round(string what);
    int first [4];
    for (int c = 0; c < 4; c++) begin
      start_run_gaps(c, random_range(200, 350), random_range(200, 400));
      first[c] = mark_at[c];
    end

    // Unmarked beats after RUN are not accumulated, so the channels are not locked yet
    for (int c = 0; c < 4; c++) begin
      wait_status(c, STATUS_RUN);
      if (beat_count[c] + 10 > first[c])
        fail($sformatf("%s: channel %0d reached its first mark before its lock flag was read", what, c));
      else
        check_read(ch_reg(c, CH_STATUS), 32'h05, 32'h2F);
    end
    for (int c = 0; c < 4; c++) begin
      wait_beats(c, first[c] + 40 - beat_count[c]);
      check_read(ch_reg(c, CH_STATUS), 32'h25, 32'h2F);
    end
    for (int c = 0; c < 4; c++)
      wait_beats(c, gap_until[c] + 300 - beat_count[c]);

    for (int c = 0; c < 4; c++)
      hold_channel(c);
    for (int c = 0; c < 4; c++) begin
      read_window(c, first[c], first[c], hold_reference[c] - 8, hold_reference[c] + 40, what);
      check_channel_flags(c, STATUS_HOLD);
      check_read(ch_reg(c, CH_STATUS), 32'h20, 32'h20);
    end
    note($sformatf("%s: bins of all four channels match beats %0d..%0d, %0d..%0d, %0d..%0d and %0d..%0d", what,
                   window_first[0], window_last[0], window_first[1], window_last[1], window_first[2],
                   window_last[2], window_first[3], window_last[3]));
  endtask

  // Bins hit again one, two and three beats later, and late first marks, on every channel
  task automatic test_lanes();
    int kind;
    watchdog_ns = 900000.0;
    power_up();
    kind = random_range(0, 3);
    for (int c = 0; c < 4; c++)
      program_channel(c, hazard_step((kind + c) % 4), random_range(0, MODULUS - 1));
    note($sformatf("steps %06h %06h %06h %06h", cfg_step[0], cfg_step[1], cfg_step[2], cfg_step[3]));
    note("run from stopped with a late first mark");
    lane_round("from stopped");
    note("run from hold with a late first mark");
    lane_round("from hold");

    // A run without any mark accumulates nothing and leaves the channel unlocked
    note("run from hold without a mark");
    for (int c = 0; c < 4; c++) begin
      mark_period[c] = 0;
      mark_until[c] = -1;
      mark_at[c] = -1;
      gap_until[c] = -1;
      apb_write(ch_reg(c, CH_CMD), RUN, 0);
      run_reference[c] = reference_beat(c, apb_done_time);
    end
    for (int c = 0; c < 4; c++) begin
      wait_status(c, STATUS_RUN);
      wait_beats(c, 50);
      check_read(ch_reg(c, CH_STATUS), 32'h05, 32'h2F);
    end
    for (int c = 0; c < 4; c++)
      hold_channel(c);
    for (int c = 0; c < 4; c++) begin
      check_read(ch_reg(c, CH_STATUS), 32'h0A, 32'h2F);
      read_window(c, run_reference[c], run_reference[c], hold_reference[c] - 8, hold_reference[c] + 40,
                  "run without a mark", 1'b1);
    end

    // Hold from stopped shows no lock either
    note("stop, change the steps, hold and run again");
    for (int c = 0; c < 4; c++)
      stop_channel(c);
    for (int c = 0; c < 4; c++)
      program_channel(c, hazard_step((kind + c + 2) % 4), random_range(0, MODULUS - 1));
    note($sformatf("steps %06h %06h %06h %06h", cfg_step[0], cfg_step[1], cfg_step[2], cfg_step[3]));
    for (int c = 0; c < 4; c++)
      hold_channel(c);
    wait_pclk(20);
    for (int c = 0; c < 4; c++)
      check_read(ch_reg(c, CH_STATUS), 32'h0A, 32'h2F);
    lane_round("after hold from stopped");
  endtask
