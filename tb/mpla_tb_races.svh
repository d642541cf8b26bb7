// Requests that meet

  real core_period = CORE_PERIOD;
  real race_tau [$];
  int race_outcome [$];
  real race_release_time;
  real race_read_time;

  localparam int RACE_OLD = 0;
  localparam int RACE_NEW = 1;
  localparam int BINS_KEPT = 0;
  localparam int BINS_CLEARED = 1;
  localparam int ABORT_REMAINING = 6;

  // Measure the core_clk period as the simulator applies it
  task automatic measure_core_period();
    real first;
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    core_period = $realtime - first;
  endtask

  // Stall the stream once the packet in flight has moved a given number of words
  task automatic stall_after(int words);
    forever begin
      @(posedge core_clk);
      #0.5;
      if (current_words.size() >= words)
        break;
    end
    ready_mode = 0;
  endtask

  // Judge a sweep by the offset tau of each read from the release that sets off the event it races.
  // A read's distance in cycles from the event falls by one for every cycle of the read's clock that
  // tau grows, so reads that return the old value must lie at larger tau than those that return the
  // new one, give or take one cycle. An old and a new read within one cycle of each other put one of
  // them in the event's cycle.
  function automatic void judge_sweep(string what, real step);
    real newest = -1.0e9;
    real oldest = 1.0e9;
    real closest;
    int olds = 0;
    int news = 0;
    foreach (race_tau[i])
      if (race_outcome[i] == RACE_OLD) begin
        olds++;
        if (race_tau[i] < oldest)
          oldest = race_tau[i];
      end else begin
        news++;
        if (race_tau[i] > newest)
          newest = race_tau[i];
      end
    note($sformatf("%s: %0d reads returned the value from before, %0d the value from after", what, olds, news));
    if (olds == 0 || news == 0) begin
      fail($sformatf("%s: the reads never met the event, every read returned the value from %s it", what,
                     olds == 0 ? "after" : "before"));
      return;
    end
    if (newest - oldest > step + 0.001)
      fail($sformatf("%s: the read at offset %0.3f ns returned the value from after, the one at %0.3f ns, over a cycle later, the value from before",
                     what, newest, oldest));
    closest = race_gap();
    if (closest > step + 0.001)
      fail($sformatf("%s: could not make a read meet the event, the closest reads returning the values from before and after are %0.3f ns apart, expected at most one %0.3f ns cycle",
                     what, closest, step));
    else
      note($sformatf("%s: reads %0.3f ns apart returned the values from before and after, so one met the event in its cycle",
                     what, closest));
  endfunction

  // Find the smallest distance between a read that returned the old value and one that returned the new one
  function automatic real race_gap();
    real closest = 1.0e9;
    real distance;
    foreach (race_tau[i])
      foreach (race_tau[k])
        if (race_outcome[i] == RACE_OLD && race_outcome[k] == RACE_NEW) begin
          distance = race_tau[i] - race_tau[k];
          if (distance < 0.0)
            distance = -distance;
          if (distance < closest)
            closest = distance;
        end
    return closest;
  endfunction

  // Read a register and release the stalled stream at a core_clk edge tau_target after the read's first
  // pclk edge, to within an eighth of a core_clk period
  task automatic race_read(int address, real tau_target, output real tau);
    int read_edges = 2;
    int release_edges;
    real start;
    real first_core;
    real read_time;
    real miss;

    // Start the read early enough that the release can still come before it
    while (read_edges * PCLK_PERIOD + tau_target < 2.0 * core_period)
      read_edges++;

    // Wait for a pclk edge whose phase to core_clk gives the offset
    forever begin
      @(posedge pclk);
      start = $realtime;
      @(posedge core_clk);
      first_core = $realtime;
      read_time = start + read_edges * PCLK_PERIOD;
      release_edges = int'((tau_target + read_time - first_core) / core_period);
      miss = first_core + release_edges * core_period - read_time - tau_target;
      if (release_edges >= 1 && miss <= core_period / 8.0 && miss >= -core_period / 8.0)
        break;
    end

    fork
      begin
        repeat (read_edges) @(posedge pclk);
        race_read_time = $realtime;
        #1.0;
        apb_free_time = $realtime;
        apb_read(address, 0);
      end
      begin
        repeat (release_edges - 1) @(posedge core_clk);
        #0.5;
        ready_mode = 1;
        @(posedge core_clk);
        race_release_time = $realtime;
      end
    join
    tau = race_release_time - race_read_time;
  endtask

  // Read CORE_STAT while the readout unit becomes free, released from the tail of a readout
  task automatic race_readout_busy(int c, real tau_first, real tau_last);
    logic [31:0] value;
    real tau;
    int phase;
    race_tau.delete();
    race_outcome.delete();
    apb_read(CORE_STAT, 0);
    check_read(CORE_STAT, 32'h0);

    for (real target = tau_first; target <= tau_last; target += core_period / 2.0) begin
      phase = random_range(0, 7);
      ready_mode = 1;
      apb_write(ch_reg(c, CH_READ), phase, 0);
      stall_after(2 * BINS + 1 - 8);
      #(10.0 * core_period);

      // Race the read against the readout's last word
      race_read(CORE_STAT, target, tau);
      value = last_data;
      if (value != 32'h8 && value != 32'h0)
        fail($sformatf("CORE_STAT read at offset %0.3f ns from the release returns %08h, expected 00000008 or 00000000",
                       tau, value));
      if (value == 32'h8 || value == 32'h0) begin
        race_tau.push_back(tau);
        race_outcome.push_back(value == 32'h0 ? RACE_NEW : RACE_OLD);
      end

      get_packet(60000.0);
      if (parse_readout(c, 1'b0, phase, 1'b0) == READOUT_COMPLETE)
        void'(compare_read(c, 1'b0, phase, "readout released under a CORE_STAT read"));
      check_read(CORE_STAT, 32'h0);
    end
    judge_sweep("CORE_STAT[3] against the readout's last word", core_period);
  endtask

  // Read PRED_STAT while the predictor takes the last of three pattern words
  task automatic race_pattern_count(int c, int phase, real tau_first, real tau_last);
    logic [31:0] value;
    real tau;
    race_tau.delete();
    race_outcome.delete();
    check_read(PRED_STAT, 32'h20);

    for (real target = tau_first; target <= tau_last; target += core_period / 2.0) begin
      ready_mode = 1;
      queue_prediction(c, phase, 96, 1'b1);
      stall_after(20);
      #(10.0 * core_period);
      check_read(PRED_STAT, 32'h21);

      // Race the read against the predictor's third pop
      race_read(PRED_STAT, target, tau);
      value = last_data;
      if (value != 32'h21 && value != 32'h20)
        fail($sformatf("PRED_STAT read at offset %0.3f ns from the release returns %08h, expected 00000021 or 00000020",
                       tau, value));
      if (value == 32'h21 || value == 32'h20) begin
        race_tau.push_back(tau);
        race_outcome.push_back(value == 32'h20 ? RACE_NEW : RACE_OLD);
      end

      get_packet(60000.0);
      compare_prediction(c, phase, 96);
      check_read(PRED_STAT, 32'h20);
    end
    judge_sweep("PRED_STAT word count against the predictor's pop", PCLK_PERIOD);
  endtask

  // Results of one abort trial
  int abort_real_words;
  bit abort_filled;
  bit abort_flowing;
  real abort_tau;
  logic [31:0] abort_first_read;
  logic [31:0] abort_next_read;

  // Stall a readout of channel c a few words before its end, write STOP behind it and release the
  // stream dx core_clk cycles later. The stop clears and resets the channel during the stall, so
  // words that the readout had not formed by then come out as filler, and the abort that this records
  // is pinned to the first filler word when the words before it were formed after the release. A
  // CORE_STAT read starts at the first pclk edge after lead ns before the release.
  task automatic abort_trial(int c, int dx, real lead, bit with_read);
    int phase = random_range(0, 7);
    int result;
    real stall_time;
    real read_time = 0.0;
    real filler_time = 0.0;
    int moved;

    // Start from hold with the flag read clear
    hold_channel(c);
    apb_read(CORE_STAT, 0);
    check_read(CORE_STAT, 32'h0, 32'h10);

    // Start the readout at a random phase to pclk, so that the abort falls anywhere in a pclk cycle
    ready_mode = 0;
    apb_write(ch_reg(c, CH_READ), phase, 0);
    apb_write(ch_reg(c, CH_CMD), STOP, 0);
    #(real'(random_range(0, 199)) / 10.0);
    @(posedge core_clk);
    #0.5;
    ready_mode = 1;

    // Stall the readout near its end
    stall_after(2 * BINS + 1 - ABORT_REMAINING);
    stall_time = $realtime - 0.5;

    abort_first_read = 32'h0;
    abort_filled = 1'b0;
    abort_flowing = 1'b1;
    fork
      if (with_read) begin
        #(stall_time + dx * core_period - lead - $realtime);
        @(posedge pclk);
        read_time = $realtime;
        #1.0;
        apb_free_time = $realtime;
        apb_read(CORE_STAT, 0);
        abort_first_read = last_data;
      end

      // Release the stream and watch every remaining word move
      begin
        repeat (dx - 1) @(posedge core_clk);
        #0.5;
        ready_mode = 1;
        moved = 0;
        while (moved < ABORT_REMAINING) begin
          @(posedge core_clk);
          #0.5;
          if (stream_sampled_valid && stream_sampled_ready) begin
            moved++;
            if (stream_sampled_data == FILLER && !abort_filled) begin
              abort_filled = 1'b1;
              filler_time = $realtime - 0.5;
            end
          end else begin
            abort_flowing = 1'b0;
          end
        end
      end
    join

    // Check the packet, the stop and the flag
    get_packet(60000.0);
    result = parse_readout(c, 1'b0, phase, 1'b1);
    if (result == READOUT_COMPLETE || result == READOUT_FILLED)
      void'(compare_read(c, 1'b0, phase, "readout stalled across a STOP"));
    abort_real_words = readout_good_words - (2 * BINS - ABORT_REMAINING);
    wait_status(c, STATUS_STOPPED);
    bank_clear(c);
    apb_read(CORE_STAT, 0);
    abort_next_read = last_data;
    abort_tau = filler_time - read_time;
  endtask

  // Read CORE_STAT in the cycle in which a STOP aborts a stalled readout
  task automatic race_abort_flag(int c, real leads [$]);
    int low = 300;
    int high = 1500;
    int middle;
    int formed_before;
    int timed = 0;
    int outcome;
    int dx;
    real lead;
    real offset_sum = 0.0;
    real newest_tau;
    real oldest_tau;
    int trials = 0;

    // Find the release cycle at which the abort falls among the words formed after it
    stop_channel(c);
    abort_trial(c, low, 0.0, 1'b0);
    if (abort_filled)
      fail($sformatf("readout released %0d cycles after the stall was already aborted", low));
    abort_trial(c, high, 0.0, 1'b0);
    formed_before = abort_real_words;
    if (!abort_filled)
      fail($sformatf("readout released %0d cycles after the stall was not aborted by the STOP", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      abort_trial(c, middle, 0.0, 1'b0);
      if (abort_filled)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("abort flag: a release %0d cycles after the stall meets the abort, %0d words were formed before it",
                   high, formed_before));

    // Sweep the read over the abort, then aim more reads into the gap at the change of outcome
    race_tau.delete();
    race_outcome.delete();
    newest_tau = -1.0e9;
    oldest_tau = 1.0e9;
    dx = high;
    for (int i = 0; i < 3 * leads.size() + 30; i++) begin
      if (i < 3 * leads.size()) begin
        lead = leads[i / 3];
      end else begin
        if (race_gap() <= core_period + 0.001 || newest_tau < -1.0e8 || oldest_tau > 1.0e8)
          break;
        lead = (newest_tau + oldest_tau) / 2.0 - offset_sum / timed;
      end
      trials++;
      abort_trial(c, dx, lead, 1'b1);
      if (abort_filled)
        note($sformatf("abort flag: release %0d, lead %0.1f ns, %0d real words after it, offset %0.3f ns, reads %08h then %08h",
                       dx, lead, abort_real_words, abort_tau, abort_first_read, abort_next_read));
      else
        note($sformatf("abort flag: release %0d, lead %0.1f ns, packet complete, reads %08h then %08h", dx, lead,
                       abort_first_read, abort_next_read));

      // Classify the first read and the next one
      if (!abort_filled) begin
        if (abort_first_read[4] || abort_next_read[4])
          fail($sformatf("CORE_STAT reads %08h then %08h with no packet aborted", abort_first_read,
                         abort_next_read));
        dx++;
        continue;
      end
      if (!abort_first_read[4] && !abort_next_read[4])
        fail($sformatf("abort lost: CORE_STAT read at offset %0.3f ns before the first filler word reads %08h and the next read %08h, expected bit 4 set in one of them",
                       abort_tau, abort_first_read, abort_next_read));

      // Follow the abort's drift so that it stays among the words formed after the release
      if (abort_real_words <= formed_before) begin
        dx--;
        continue;
      end
      if (!abort_flowing || (!abort_first_read[4] && !abort_next_read[4]))
        continue;
      timed++;
      offset_sum += abort_tau - lead;
      if (abort_first_read[4] && abort_next_read[4]) begin
        note($sformatf("abort flag: the read at offset %0.3f ns and the next read both report the abort", abort_tau));
        continue;
      end

      // Keep the nearest read on each side of the change
      outcome = abort_next_read[4] ? RACE_OLD : RACE_NEW;
      race_tau.push_back(abort_tau);
      race_outcome.push_back(outcome);
      if (outcome == RACE_OLD && abort_tau < oldest_tau)
        oldest_tau = abort_tau;
      if (outcome == RACE_NEW && abort_tau > newest_tau)
        newest_tau = abort_tau;
    end
    note($sformatf("abort flag: %0d of %0d trials put the abort among the words formed after the release", timed,
                   trials));
    judge_sweep("CORE_STAT[4] against a new abort", core_period);
  endtask

  // Run channel c with every beat marked until its bins saturate, then hold it and take its bins
  task automatic fill_saturated(int c);
    mark_all[c] = 1'b1;
    mark_period[c] = 0;
    mark_at[c] = -1;
    gap_until[c] = -1;
    apb_write(ch_reg(c, CH_CMD), RUN, 0);
    run_reference[c] = reference_beat(c, apb_done_time);
    wait_beats(c, COUNT_LIMIT + 80);
    hold_channel(c);
    mark_all[c] = 1'b0;
    mark_until[c] = -1;
    read_epoch(c, "saturated bins");
    if (!bank_saturated[c])
      fail($sformatf("channel %0d did not saturate in %0d beats on one bin", c, COUNT_LIMIT + 80));
    check_channel_flags(c, STATUS_HOLD);
  endtask

  // Write STOP to a running channel and a second command gap pclk cycles after it, or once the stop's
  // clear is seen running when gap is negative. Returns whether the bins were kept or cleared.
  task automatic command_race(int c, int second, int gap, output int result);
    int first_mark = -1;
    int first;
    int last;
    bit kept;
    bit cleared;
    string what = $sformatf("STOP then %0s after %0s", second == RUN ? "RUN" : "HOLD",
                            gap < 0 ? "the clear began" : $sformatf("%0d pclk cycles", gap));
    result = -1;

    // Run with no mark, so that nothing is accumulated
    mark_all[c] = 1'b0;
    mark_until[c] = -1;
    mark_period[c] = 0;
    mark_at[c] = -1;
    gap_until[c] = -1;
    apb_write(ch_reg(c, CH_CMD), RUN, 0);
    wait_status(c, STATUS_RUN);
    wait_beats(c, random_range(10, 40));

    // Write STOP and the second command
    apb_write(ch_reg(c, CH_CMD), STOP, 0);
    if (gap < 0) begin
      #2000.0;
      apb_read(ch_reg(c, CH_STATUS), 0);
      if ((last_data & 32'hF) != 4'h3)
        fail($sformatf("%s: CH_STATUS reads %08h 2 us after STOP, expected state 3 with STOP accepted", what,
                       last_data));
    end else if (gap > 0) begin
      wait_pclk(gap);
    end
    apb_write(ch_reg(c, CH_CMD), second, 0);

    // Let a stop that was not overtaken finish, then expect the last command carried out
    #7000.0;
    wait_status(c, second == RUN ? STATUS_RUN : STATUS_HOLD);
    check_read(ch_reg(c, CH_CMD), second);
    if (second == RUN) begin
      first_mark = beat_count[c] + 20;
      mark_at[c] = first_mark;
      mark_period[c] = mark_spacing(cfg_step[c]);
      next_mark[c] = first_mark + mark_period[c];
      wait_beats(c, 200);
      hold_channel(c);
      mark_at[c] = -1;
      mark_period[c] = 0;
    end

    // Read every bin and compare with the bins kept, then with cleared ones
    apb_write(ch_reg(c, CH_READ), 32'h8, 0);
    get_packet(400000.0);
    if (parse_readout(c, 1'b1, 0, 1'b0) != READOUT_COMPLETE)
      return;
    if (second == RUN) begin
      kept = solve_window(c, first_mark - 2, first_mark + 2, hold_reference[c] - 8, hold_reference[c] + 40, first,
                          last);
      if (!kept) begin
        bank_clear(c);
        cleared = solve_window(c, first_mark - 2, first_mark + 2, hold_reference[c] - 8, hold_reference[c] + 40,
                               first, last);
      end
      if (kept || cleared)
        work_commit(c);
    end else begin
      work_load(c, cfg_step[c], cfg_offset[c]);
      kept = work_matches_read();
      if (!kept) begin
        bank_clear(c);
        work_load(c, cfg_step[c], cfg_offset[c]);
        cleared = work_matches_read();
      end
    end
    if (!kept && !cleared) begin
      fail($sformatf("%s: bins are neither as they were nor cleared", what));
      explain_window(c, first_mark - 2, hold_reference[c] - 8);
      return;
    end

    // A stop that ran to its end also reset the partition, which clears the saturation flag
    apb_read(ch_reg(c, CH_STATUS), 0);
    if (last_data[4] != bank_saturated[c])
      fail($sformatf("%s: bins %0s but CH_STATUS reads %08h, expected saturation flag %0d", what,
                     kept ? "kept" : "cleared", last_data, bank_saturated[c]));
    result = kept ? BINS_KEPT : BINS_CLEARED;
    note($sformatf("%s: bins %0s, saturation flag %0d", what, kept ? "kept" : "cleared", last_data[4]));
    if (gap < 0 && kept)
      fail($sformatf("%s: bins kept, expected the stop to run to its end once its clear had begun", what));
  endtask

  // Overtake STOP with RUN and HOLD while the channel drains, and after its clear began
  task automatic race_commands(int c);
    int gaps [$] = '{0, 0, 1, 2, -1};
    int result;
    int overtaken;
    stop_channel(c);
    fill_saturated(c);
    for (int second = RUN; second <= HOLD; second++) begin
      overtaken = 0;
      foreach (gaps[i]) begin
        command_race(c, second, gaps[i], result);
        if (result == BINS_KEPT)
          overtaken++;
        if (result == BINS_CLEARED && !(second == HOLD && i == gaps.size() - 1))
          fill_saturated(c);
      end
      if (overtaken == 0)
        fail($sformatf("no STOP was overtaken by %0s while its channel drained, so the commands never met",
                       second == RUN ? "RUN" : "HOLD"));
      else
        note($sformatf("%0d of %0d STOPs were overtaken by %0s while their channel drained", overtaken,
                       gaps.size(), second == RUN ? "RUN" : "HOLD"));
    end
  endtask

  task automatic test_races();
    watchdog_ns = 1500000.0;
    power_up();
    measure_core_period();
    program_workload();
    run_all();

    // Race CORE_STAT and PRED_STAT reads against changes of their value
    wait_beats(0, 600);
    hold_channel(0);
    read_epoch(0, "before the status sweeps");
    race_readout_busy(0, -40.0, 45.0);
    stop_channel(3);
    hold_channel(3);
    fit_and_check(3, 0);
    race_pattern_count(3, 0, -180.0, -90.0);

    // Overtake STOP on channel 1, whose clock drifts against pclk, so commands arrive at varied phases
    race_commands(1);

    // Race CORE_STAT[4] on channel 2, whose clock drifts too, so the abort falls at every phase of pclk
    race_abort_flag(2, '{-10.0, 10.0, 30.0, 50.0, 70.0, 90.0});
  endtask
