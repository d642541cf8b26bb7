// Bench tasks: bus, channels, stream and checks

  function automatic int ch_reg(int c, int offset);
    return 12'h100 + 32 * c + offset;
  endfunction

  // Drive pins through the module's pin process, because Verilator does not propagate a class
  // method's writes to module variables into the design's logic
  function automatic void drive_apb(bit select, bit enable, bit write, int address, logic [31:0] data);
    next_psel = select;
    next_penable = enable;
    next_pwrite = write;
    next_paddr = 12'(address);
    next_pwdata = data;
    -> pins_update;
  endfunction

  function automatic void drive_resets(bit apb_reset_n, bit core_reset_n);
    next_presetn = apb_reset_n;
    next_core_rst_n = core_reset_n;
    -> pins_update;
  endfunction

  // Run one APB access, back to back with the previous one when called at its end
  task automatic apb_access(input bit write, input int address, input logic [31:0] wdata);
    int waits;
    last_data = 32'h0;
    last_error = 1'b0;
    last_aborted = 1'b0;
    if ($realtime != apb_free_time) begin
      @(posedge pclk);
      #1.0;
    end
    drive_apb(1'b1, 1'b0, write, address, write ? wdata : 32'h0);
    @(posedge pclk);
    #1.0;
    drive_apb(1'b1, 1'b1, write, address, write ? wdata : 32'h0);
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_abort) begin
        last_aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h waits for more than 400 pclk cycles", address));
        last_aborted = 1'b1;
        break;
      end
    end
    if (last_aborted) begin
      drive_apb(1'b0, 1'b0, 1'b0, address, 32'h0);
      apb_free_time = -1.0;
      return;
    end
    last_data = apb_prdata;
    last_error = apb_pslverr;
    @(posedge pclk);
    apb_done_time = $realtime;
    #1.0;
    apb_done_edge = pclk_edges;
    drive_apb(1'b0, 1'b0, 1'b0, address, 32'h0);
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(int address, logic [31:0] data, int expect_error = 0);
    apb_access(1'b1, address, data);
    if (!last_aborted && expect_error != ANY && last_error != expect_error[0])
      fail($sformatf("write %08h to %03h: pslverr %0d, expected %0d", data, address, last_error, expect_error));
  endtask

  task automatic apb_read(int address, int expect_error = 0);
    apb_access(1'b0, address, 32'h0);
    if (!last_aborted && expect_error != ANY && last_error != expect_error[0])
      fail($sformatf("read of %03h: pslverr %0d, expected %0d", address, last_error, expect_error));
  endtask

  task automatic check_read(int address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    apb_read(address, 0);
    if ((last_data & mask) != (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, last_data, expected, mask));
  endtask

  // A refused access completes with pslverr and, for a read, data zero
  task automatic check_refused_read(int address);
    apb_read(address, 1);
    if (last_data != 32'h0)
      fail($sformatf("refused read of %03h returns %08h", address, last_data));
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
    #1.0;
  endtask

  task automatic wait_beats(int c, int beats);
    int target = beat_count[c] + beats;
    while (beat_count[c] < target)
      @(posedge ch_clk[c]);
  endtask

  // First rising edge of channel c strictly after time t
  function automatic int reference_beat(int c, real t);
    int k = beat_count[c];
    while (k >= 1 && edge_time[c][k] > t)
      k--;
    return k + 1;
  endfunction

  task automatic wait_status(int c, int value, real limit_ns = 30000.0);
    real start = $realtime;
    forever begin
      apb_read(ch_reg(c, CH_STATUS), ANY);
      if (!last_error && (last_data & 32'hF) == value)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("channel %0d status stays %08h, expected %01h", c, last_data, value));
        break;
      end
      wait_pclk(4);
    end
  endtask

  // Wait until core-side registers answer without pslverr
  task automatic wait_core_up(real limit_ns = 5000.0);
    real start = $realtime;
    forever begin
      apb_read(CORE_STAT, ANY);
      if (!last_aborted && !last_error)
        break;
      if ($realtime - start > limit_ns) begin
        fail("core-side registers do not come back after core_rst_n");
        break;
      end
    end
  endtask

  task automatic program_channel(int c, int step, int offset);
    apb_write(ch_reg(c, CH_STEP), step, 0);
    apb_write(ch_reg(c, CH_OFFSET), offset, 0);
    if (!last_error) begin
      cfg_step[c] = step;
      cfg_offset[c] = offset;
    end
    check_read(ch_reg(c, CH_STEP), step);
    check_read(ch_reg(c, CH_OFFSET), offset);
  endtask

  // Mark once per pattern period, or per several periods where one period is short, because each mark
  // returns the timebase to the offset and short spacing would leave most bins empty
  function automatic int mark_spacing(int step);
    int beats = MODULUS / (4 * step);
    if (beats < 1)
      beats = 1;
    if (beats < 1000)
      beats = beats * ((1000 + beats - 1) / beats);
    return beats;
  endfunction

  // Write RUN with every beat marked around the restart, so the first beat taken is a marked one
  task automatic start_run(int c, int period);
    mark_all[c] = 1'b1;
    mark_at[c] = -1;
    apb_write(ch_reg(c, CH_CMD), RUN, 0);
    run_reference[c] = reference_beat(c, apb_done_time);
    mark_until[c] = run_reference[c] + 15;
    mark_period[c] = period;
    next_mark[c] = run_reference[c] + 16 + period;
    mark_all[c] = 1'b0;
  endtask

  // Write RUN that may wait for a readout: mark until the status reports run
  task automatic start_run_delayed(int c, int period);
    mark_all[c] = 1'b1;
    mark_at[c] = -1;
    apb_write(ch_reg(c, CH_CMD), RUN, 0);
    run_reference[c] = reference_beat(c, apb_done_time);
    wait_status(c, STATUS_RUN);
    mark_until[c] = beat_count[c] + 20;
    mark_period[c] = period;
    next_mark[c] = beat_count[c] + 21 + period;
    mark_all[c] = 1'b0;
  endtask

  // Write RUN and present no mark until a chosen later beat
  task automatic start_run_late_mark(int c, int delay, int period);
    mark_all[c] = 1'b0;
    mark_period[c] = 0;
    mark_until[c] = -1;
    mark_at[c] = -1;
    apb_write(ch_reg(c, CH_CMD), RUN, 0);
    run_reference[c] = reference_beat(c, apb_done_time);
    mark_at[c] = run_reference[c] + delay;
    mark_period[c] = period;
    next_mark[c] = run_reference[c] + delay + period;
  endtask

  // Write RUN with no mark for a while, then a first mark, then marks 1 to 3 beats apart for some beats
  task automatic start_run_gaps(int c, int delay, int gap_beats);
    mark_all[c] = 1'b0;
    mark_period[c] = 0;
    mark_until[c] = -1;
    mark_at[c] = -1;
    gap_until[c] = -1;
    apb_write(ch_reg(c, CH_CMD), RUN, 0);
    run_reference[c] = reference_beat(c, apb_done_time);
    mark_at[c] = run_reference[c] + delay;
    gap_mark[c] = mark_at[c] + 1;
    gap_until[c] = mark_at[c] + gap_beats;
  endtask

  task automatic hold_channel(int c);
    apb_write(ch_reg(c, CH_CMD), HOLD, 0);
    hold_reference[c] = reference_beat(c, apb_done_time);
    wait_status(c, STATUS_HOLD);
  endtask

  task automatic stop_channel(int c);
    apb_write(ch_reg(c, CH_CMD), STOP, 0);
    wait_status(c, STATUS_STOPPED);
    bank_clear(c);
  endtask

  // Take the next complete packet from the stream
  task automatic get_packet(real timeout_ns = 100000.0);
    real start = $realtime;
    int length;
    packet.delete();
    packet_cycle.delete();
    while (packet_lengths.size() == 0) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("no packet within %0.0f ns (%0d words of a packet received)", timeout_ns,
                       current_words.size()));
        return;
      end
      @(posedge core_clk);
    end
    length = packet_lengths.pop_front();
    repeat (length) begin
      packet.push_back(packet_words.pop_front());
      packet_cycle.push_back(packet_cycles.pop_front());
    end
  endtask

  // No packet may arrive or be in flight for a while
  task automatic expect_quiet(real wait_ns);
    #(wait_ns);
    if (packet_lengths.size() != 0) begin
      fail($sformatf("unexpected packet, header %08h, %0d words", packet_words[0], packet_lengths[0]));
      packet_words.delete();
      packet_cycles.delete();
      packet_lengths.delete();
    end
    if (current_words.size() != 0)
      fail($sformatf("unexpected packet in flight, header %08h", current_words[0]));
  endtask

  function automatic logic [31:0] header_word(int kind, int c, int phase, bit all, bit error, int length);
    return {4'(kind), 2'(c), 3'(phase), all, error, 5'b0, 16'(length)};
  endfunction

  // Check a readout packet and fill read_* from it; returns how it ended
  function automatic int parse_readout(int c, bit all, int phase, bit allow_abort);
    int expected_length = all ? 2 * BINS * PHASES : 2 * BINS;
    int record;
    int p;
    int n;
    bit filling = 1'b0;
    logic [31:0] word;

    foreach (read_seen[a])
      read_seen[a] = 1'b0;
    readout_good_words = 0;
    if (packet.size() == 0)
      return READOUT_BAD;

    if (packet[0] == header_word(1, c, all ? 0 : phase, all, 1'b1, 0)) begin
      if (!allow_abort)
        fail($sformatf("readout of channel %0d refused or aborted: error header %08h", c, packet[0]));
      if (packet.size() != 1)
        fail($sformatf("error header of channel %0d followed by %0d words", c, packet.size() - 1));
      return READOUT_ERROR;
    end
    if (packet[0] != header_word(1, c, all ? 0 : phase, all, 1'b0, expected_length)) begin
      fail($sformatf("readout header %08h, expected %08h", packet[0],
                     header_word(1, c, all ? 0 : phase, all, 1'b0, expected_length)));
      return READOUT_BAD;
    end
    if (packet.size() != expected_length + 1) begin
      fail($sformatf("readout packet of channel %0d holds %0d words, expected %0d", c, packet.size(),
                     expected_length + 1));
      return READOUT_BAD;
    end

    for (int i = 0; i < expected_length; i++) begin
      word = packet[i + 1];
      record = i / 2;
      p = all ? record / BINS : phase;
      n = record % BINS;
      if (word == FILLER) begin
        if (!filling && !allow_abort)
          fail($sformatf("readout of channel %0d aborted after %0d payload words", c, i));
        filling = 1'b1;
      end else if (filling) begin
        fail($sformatf("readout word %0d is %08h after filler", i, word));
        return READOUT_BAD;
      end else begin
        readout_good_words++;
        if (i % 2 == 0) begin
          if (word[31] || word[30:24] != n) begin
            fail($sformatf("readout word %0d is %08h, expected bin %0d", i, word, n));
            return READOUT_BAD;
          end
          read_sum[n * 8 + p] = word[23:0];
        end else begin
          if (word[31:15] != 0 || word[14:12] != p) begin
            fail($sformatf("readout word %0d is %08h, expected phase %0d", i, word, p));
            return READOUT_BAD;
          end
          read_count[n * 8 + p] = word[11:0];
          read_seen[n * 8 + p] = 1'b1;
        end
      end
    end
    return filling ? READOUT_FILLED : READOUT_COMPLETE;
  endfunction

  // Compare the received records with the committed bins
  function automatic int compare_read(int c, bit all, int phase, string what);
    int mismatches = 0;
    for (int p = 0; p < PHASES; p++) begin
      if (all || p == phase)
        for (int n = 0; n < BINS; n++)
          if (read_seen[n * 8 + p]
              && (read_sum[n * 8 + p] != merged_sum(c, n * 8 + p)
                  || read_count[n * 8 + p] != merged_count(c, n * 8 + p))) begin
            if (mismatches < 5)
              fail($sformatf("%s: channel %0d bin %0d phase %0d reads sum %0d count %0d, expected %0d %0d", what,
                             c, n, p, read_sum[n * 8 + p], read_count[n * 8 + p], merged_sum(c, n * 8 + p),
                             merged_count(c, n * 8 + p)));
            mismatches++;
          end
    end
    if (mismatches > 5)
      fail($sformatf("%s: %0d bins differ", what, mismatches));
    return mismatches;
  endfunction

  // Read a held channel whose bins are known and compare every record
  task automatic read_and_compare(int c, bit all, int phase, string what);
    int result;
    apb_write(ch_reg(c, CH_READ), {28'h0, all, 3'(phase)}, 0);
    if (last_error)
      return;
    get_packet(all ? 400000.0 : 60000.0);
    result = parse_readout(c, all, phase, 1'b0);
    if (result == READOUT_COMPLETE)
      void'(compare_read(c, all, phase, what));
  endtask

  // Find the window of beats accumulated since run last rose
  function automatic bit solve_window(int c, int s_low, int s_high, int e_low, int e_high,
                                      output int first, output int last);
    int target = read_total();
    int previous = -1;
    int f;
    int applied;
    if (s_low < 1)
      s_low = 1;
    if (e_high >= beat_count[c])
      e_high = beat_count[c] - 1;
    for (int s = s_low; s <= s_high; s++) begin
      f = -1;
      for (int k = s; k <= e_high; k++)
        if (beat_log[c][k][48]) begin
          f = k;
          break;
        end
      if (f < 0)
        break;
      if (f != previous) begin
        previous = f;
        work_load(c, cfg_step[c], cfg_offset[c]);
        applied = f - 1;
        for (int e = (e_low > f) ? e_low : f; e <= e_high; e++) begin
          while (applied < e) begin
            applied++;
            work_beat(beat_log[c][applied][47:0], beat_log[c][applied][48]);
          end
          if (work_total > target)
            break;
          if (work_total == target && work_matches_read()) begin
            first = f;
            last = e;
            return 1'b1;
          end
        end
      end
    end
    first = -1;
    last = -1;
    return 1'b0;
  endfunction

  // Print where the bins differ from the window that the counts suggest
  function automatic void explain_window(int c, int s_low, int e_low);
    int f = -1;
    int beats;
    int shown = 0;
    int unsigned total_sum;
    int unsigned total_count;
    int base_total;
    for (int k = (s_low < 1) ? 1 : s_low; k < beat_count[c]; k++)
      if (beat_log[c][k][48]) begin
        f = k;
        break;
      end
    work_load(c, cfg_step[c], cfg_offset[c]);
    base_total = work_total;
    beats = (read_total() - base_total) / 4;
    note($sformatf("channel %0d: read total %0d, committed total %0d, first mark from beat %0d is %0d, %0d beats",
                   c, read_total(), base_total, s_low, f, beats));
    if (f < 0 || beats <= 0)
      return;
    for (int k = f; k < f + beats && k < beat_count[c]; k++)
      work_beat(beat_log[c][k][47:0], beat_log[c][k][48]);
    for (int a = 0; a < WORDS && shown < 6; a++)
      if ((a & 7) < 8 && (a >> 3) < BINS) begin
        total_sum = 0;
        total_count = 0;
        for (int lane = 0; lane < 4; lane++) begin
          total_sum += work_sum[lane][a];
          total_count += work_count[lane][a];
        end
        if ((total_sum & 32'hFFFFFF) != read_sum[a] || total_count != read_count[a]) begin
          note($sformatf("  bin %0d phase %0d: read sum %0d count %0d, window gives %0d %0d", a >> 3, a & 7,
                         read_sum[a], read_count[a], total_sum & 32'hFFFFFF, total_count));
          shown++;
        end
      end
  endfunction

  // Read all phases of a held channel and find the accumulated window
  task automatic read_window(int c, int s_low, int s_high, int e_low, int e_high, string what,
                             bit may_be_empty = 1'b0);
    int result;
    int first;
    int last;
    window_first[c] = -1;
    window_last[c] = -1;
    apb_write(ch_reg(c, CH_READ), 32'h8, 0);
    if (last_error)
      return;
    get_packet(400000.0);
    result = parse_readout(c, 1'b1, 0, 1'b0);
    if (result != READOUT_COMPLETE)
      return;
    work_load(c, cfg_step[c], cfg_offset[c]);
    if (may_be_empty && work_matches_read()) begin
      note($sformatf("%s: channel %0d accumulated nothing", what, c));
      return;
    end
    if (solve_window(c, s_low, s_high, e_low, e_high, first, last)) begin
      work_commit(c);
      window_first[c] = first;
      window_last[c] = last;
    end else begin
      fail($sformatf("%s: channel %0d bins match no window of beats from %0d..%0d to %0d..%0d", what, c, s_low,
                     s_high, e_low, e_high));
      explain_window(c, s_low, e_low);
    end
  endtask

  // Latencies count ch_clk rising edges. Beat k is on the bus after edge k, captured on the falling
  // edge and taken at edge k + 1. Latencies from the APB write count the first edge after it as edge 1.
  // Those from a pin event count from the edge at which the event happens, so that the two add up as
  // in the interface's latency paragraph.
  //
  // The partition pins lie inside the design, where the bench may not look. Each pin event is placed
  // at the earliest edge that the controller's timing allows: a command reaches it on the third or
  // fourth edge after the write, and run falls, or the first gated edge comes, one edge later. Run
  // rises at the pins one edge after the first gated edge, with the release of ch_rst_n. Pin latencies
  // counted from these edges are upper bounds of the true ones.
  localparam int PIN_EVENT_EDGE = 3;

  task automatic check_restart_latency(int c, string what);
    int taken;
    int clock_start;
    int latency;
    if (window_first[c] < 0)
      return;
    taken = window_first[c] + 1;

    // Check the latency from the RUN write
    latency = taken - run_reference[c] + 1;
    if (latency < 1 || latency > 12)
      fail($sformatf("%s: channel %0d restart latency from RUN %0d edges, allowed 1 to 12", what, c, latency));
    if (latency > restart_latency_apb_max)
      restart_latency_apb_max = latency;

    // Check the latency from the first gated edge at the partition pins
    clock_start = run_reference[c] + PIN_EVENT_EDGE;
    latency = taken - clock_start;
    note($sformatf("%s: channel %0d takes its first beat %0d edges after the first gated edge, %0d after RUN",
                   what, c, latency, taken - run_reference[c] + 1));
    if (taken < clock_start + 2)
      fail($sformatf("%s: channel %0d accumulated beat %0d before run can have risen at its pins", what, c,
                     window_first[c]));
    if (latency > restart_limit)
      fail($sformatf("%s: channel %0d restart latency %0d edges from the first gated edge, limit %0d", what, c,
                     latency, restart_limit));
    if (latency > restart_latency_max)
      restart_latency_max = latency;
  endtask

  task automatic check_stop_latency(int c, string what);
    int taken;
    int run_fall;
    int latency;
    if (window_last[c] < 0)
      return;
    taken = window_last[c] + 1;

    // Check the latency from the HOLD write
    latency = taken - hold_reference[c] + 1;
    if (latency < 1 || latency > 10)
      fail($sformatf("%s: channel %0d stop latency from HOLD %0d edges, allowed 1 to 10", what, c, latency));
    if (latency > stop_latency_apb_max)
      stop_latency_apb_max = latency;

    // Check the latency from run falling at the partition pins
    run_fall = hold_reference[c] + PIN_EVENT_EDGE;
    latency = taken - run_fall;
    note($sformatf("%s: channel %0d takes its last beat %0d edges after run falls, %0d after HOLD", what, c,
                   latency, taken - hold_reference[c] + 1));
    if (taken < run_fall)
      fail($sformatf("%s: channel %0d stopped at beat %0d, while run was still high at its pins", what, c,
                     window_last[c]));
    if (latency > stop_limit)
      fail($sformatf("%s: channel %0d stop latency %0d edges from run falling, limit %0d", what, c, latency,
                     stop_limit));
    if (latency > stop_latency_max)
      stop_latency_max = latency;
  endtask

  // Check the saturation and lock bits against the bins
  task automatic check_channel_flags(int c, int state);
    apb_read(ch_reg(c, CH_STATUS), 0);
    if ((last_data & 32'hF) != state || last_data[4] != bank_saturated[c] || (last_data & 32'hFFFF_FFC0) != 0)
      fail($sformatf("channel %0d status %08h, expected state %01h and saturation %0d", c, last_data, state,
                     bank_saturated[c]));
  endtask

  // Load one phase of the committed bins into the fit operands
  function automatic void load_fit_operands(int c, int phase);
    for (int n = 0; n < BINS; n++) begin
      fit_sum[n] = merged_sum(c, n * 8 + phase);
      fit_count[n] = merged_count(c, n * 8 + phase);
    end
  endfunction

  // Fit a held channel and compare the packet and registers
  task automatic fit_and_check(int c, int phase);
    longint start;
    apb_write(ch_reg(c, CH_FIT), phase, 0);
    if (last_error)
      return;
    start = core_cycle;
    fit_valid &= ~(1 << (8 * c + phase));
    load_fit_operands(c, phase);
    reference_fit();
    get_packet(400000.0);
    if (packet.size() != 10 || packet[0] != header_word(2, c, phase, 1'b0, 1'b0, 9)) begin
      fail($sformatf("fit packet of channel %0d phase %0d: header %08h, %0d words", c, phase,
                     packet.size() ? packet[0] : 0, packet.size()));
      return;
    end
    for (int i = 0; i < 9; i++)
      if (packet[i + 1] != fit_w[i])
        fail($sformatf("fit of channel %0d phase %0d: w%0d is %08h, expected %08h", c, phase, i, packet[i + 1],
                       fit_w[i]));
    for (int i = 0; i < 9; i++)
      coefficient[c][phase][i] = fit_w[i];
    fit_valid |= 1 << (8 * c + phase);
    fit_elapsed = int'(packet_cycle[0] - start);

    check_read(FIT_VALID, fit_valid);
    apb_read(FIT_CYCLES, 0);
    note($sformatf("fit of channel %0d phase %0d: %0d observations, FIT_CYCLES %0d, %0d cycles to the header",
                   c, phase, fit_observations, last_data, fit_elapsed));
    check_fit_cycles(last_data, fit_elapsed, 1'b1);
  endtask

  // FIT_CYCLES lies within the cycles that the bench counts from the CH_FIT write to the header; where
  // nothing else holds the header back it is at least half of them
  function automatic void check_fit_cycles(logic [31:0] cycles, int elapsed, bit header_free);
    int lowest = 16 * fit_observations;
    if (header_free && (elapsed + 1) / 2 > lowest)
      lowest = (elapsed + 1) / 2;
    if (lowest < 1)
      lowest = 1;
    if (cycles < lowest || cycles > elapsed)
      fail($sformatf("FIT_CYCLES %0d outside %0d to %0d for %0d observations", cycles, lowest, elapsed,
                     fit_observations));
  endfunction

  // Queue pattern words and check the prediction that they give
  task automatic predict_and_check(int c, int phase, int length, bit words_first);
    queue_prediction(c, phase, length, words_first);
    get_packet(100000.0);
    compare_prediction(c, phase, length);
  endtask

  task automatic queue_prediction(int c, int phase, int length, bit words_first);
    logic [31:0] pattern [16];
    int count = (length + 31) / 32;
    int first;
    int last;
    for (int i = 0; i < 16; i++)
      pattern[i] = random_word();
    for (int t = 0; t < 512; t++)
      predict_bit[t] = (t < length) ? pattern[t / 32][t % 32] : 1'b0;
    predict_length = length;
    for (int i = 0; i < 9; i++)
      predict_w[i] = coefficient[c][phase][i];
    reference_predict();

    if (words_first)
      for (int i = 0; i < count; i++)
        apb_write(PRED_DATA, pattern[i], 0);
    apb_write(PRED_CTRL, {18'h0, 9'(length - 1), 3'(phase), 2'(c)}, 0);
    if (!words_first)
      for (int i = 0; i < count; i++)
        apb_write(PRED_DATA, pattern[i], 0);
  endtask

  function automatic void compare_prediction(int c, int phase, int length);
    int wrong = 0;
    predict_rate = 0.0;
    if (packet.size() != length + 1 || packet[0] != header_word(3, c, phase, 1'b0, 1'b0, length)) begin
      fail($sformatf("prediction packet header %08h with %0d words, expected %08h with %0d",
                     packet.size() ? packet[0] : 0, packet.size(), header_word(3, c, phase, 1'b0, 1'b0, length),
                     length + 1));
      return;
    end
    for (int t = 0; t < length; t++)
      if (packet[t + 1] != predict_value[t]) begin
        if (wrong < 5)
          fail($sformatf("prediction value %0d is %08h, expected %08h", t, packet[t + 1], predict_value[t]));
        wrong++;
      end
    predict_rate = real'(length) / real'(packet_cycle[length] - packet_cycle[1] + 1);
  endfunction

  // Reset pulses, with the bench's view of what they clear
  task automatic pulse_presetn(real length_ns);
    drive_resets(1'b0, next_core_rst_n);
    apb_abort = 1'b1;
    #(length_ns);
    drive_resets(1'b1, next_core_rst_n);
    apb_abort = 1'b0;
    for (int c = 0; c < 4; c++) begin
      cfg_step[c] = 1;
      cfg_offset[c] = 0;
    end
  endtask

  // Bins are cleared by presetn; callers apply this once they have checked any packet cut by it
  function automatic void clear_all_banks();
    for (int c = 0; c < 4; c++)
      bank_clear(c);
  endfunction

  task automatic pulse_core(real length_ns);
    drive_resets(next_presetn, 1'b0);
    #(length_ns);
    drive_resets(next_presetn, 1'b1);
    fit_valid = 0;
  endtask

  task automatic pulse_both(real presetn_ns, real core_ns);
    fork
      pulse_presetn(presetn_ns);
      pulse_core(core_ns);
    join
  endtask

  // Load the model's vectors; a missing file leaves the fill pattern
  task automatic load_vectors();
    foreach (fit_vectors[i])
      fit_vectors[i] = 32'hA5A5_A5A5;
    foreach (pred_vectors[i])
      pred_vectors[i] = 32'hA5A5_A5A5;
    foreach (bin_vectors[i])
      bin_vectors[i] = 32'hA5A5_A5A5;
    $readmemh("tests/cases/fit_cases.hex", fit_vectors);
    $readmemh("tests/cases/pred_cases.hex", pred_vectors);
    $readmemh("tests/cases/bin_cases.hex", bin_vectors);
    if (fit_vectors[FIT_CASES * FIT_CASE_WORDS - 1] === 32'hA5A5_A5A5)
      fail("tests/cases/fit_cases.hex is missing or short");
    if (pred_vectors[PRED_CASES * PRED_CASE_WORDS - 1] === 32'hA5A5_A5A5)
      fail("tests/cases/pred_cases.hex is missing or short");
    if (bin_vectors[BIN_CASES * BIN_CASE_WORDS - 1] === 32'hA5A5_A5A5)
      fail("tests/cases/bin_cases.hex is missing or short");
  endtask

  // Hold the bench's own reference to the Python model's vectors
  task automatic check_model_vectors();
    int base;
    int wrong = 0;
    int fit_index;
    int word_index;
    logic [31:0] expected;
    int unsigned total_sum;
    int unsigned total_count;

    for (int k = 0; k < FIT_CASES; k++) begin
      base = k * FIT_CASE_WORDS;
      for (int n = 0; n < BINS; n++) begin
        fit_sum[n] = fit_vectors[base + 2 * n];
        fit_count[n] = fit_vectors[base + 2 * n + 1];
      end
      reference_fit();
      for (int i = 0; i < 9; i++)
        if (fit_w[i] != fit_vectors[base + 254 + i]) begin
          fail($sformatf("fit case %0d: bench gives w%0d = %08h, model %08h", k, i, fit_w[i],
                         fit_vectors[base + 254 + i]));
          wrong++;
        end
    end

    for (int k = 0; k < PRED_CASES; k++) begin
      base = k * PRED_CASE_WORDS;
      fit_index = pred_vectors[base];
      predict_length = pred_vectors[base + 1];
      for (int i = 0; i < 9; i++) begin
        predict_w[i] = pred_vectors[base + 2 + i];
        if (predict_w[i] != fit_vectors[fit_index * FIT_CASE_WORDS + 254 + i])
          fail($sformatf("prediction case %0d: coefficient %0d differs from fit case %0d", k, i, fit_index));
      end
      for (int t = 0; t < 512; t++)
        predict_bit[t] = (t < predict_length) ? pred_vectors[base + 11 + t / 32][t % 32] : 1'b0;
      reference_predict();
      for (int t = 0; t < predict_length; t++)
        if (predict_value[t] != pred_vectors[base + 27 + t]) begin
          if (wrong < 10)
            fail($sformatf("prediction case %0d: bench gives v%0d = %08h, model %08h", k, t, predict_value[t],
                           pred_vectors[base + 27 + t]));
          wrong++;
        end
    end

    for (int k = 0; k < BIN_CASES; k++) begin
      base = k * BIN_CASE_WORDS;
      work_clear(bin_vectors[base], bin_vectors[base + 1]);
      for (int b = 0; b < BIN_CASE_BEATS; b++) begin
        word_index = base + 3 + 2 * b;
        work_beat({bin_vectors[word_index + 1][15:0], bin_vectors[word_index]}, bin_vectors[word_index + 1][16]);
      end
      if (work_saturated != bin_vectors[base + 2][0] || work_locked != bin_vectors[base + 2][1])
        fail($sformatf("bin case %0d: bench flags saturated %0d locked %0d, model %01h", k, work_saturated,
                       work_locked, bin_vectors[base + 2][1:0]));
      for (int r = 0; r < BINS * PHASES; r++) begin
        total_sum = 0;
        total_count = 0;
        for (int lane = 0; lane < 4; lane++) begin
          total_sum += work_sum[lane][(r % BINS) * 8 + r / BINS];
          total_count += work_count[lane][(r % BINS) * 8 + r / BINS];
        end
        expected = {1'b0, 7'(r % BINS), 24'(total_sum)};
        if (expected != bin_vectors[base + 2203 + 2 * r]
            || {17'h0, 3'(r / BINS), 12'(total_count)} != bin_vectors[base + 2204 + 2 * r]) begin
          if (wrong < 10)
            fail($sformatf("bin case %0d record %0d: bench gives %08h %08h, model %08h %08h", k, r, expected,
                           {17'h0, 3'(r / BINS), 12'(total_count)}, bin_vectors[base + 2203 + 2 * r],
                           bin_vectors[base + 2204 + 2 * r]));
          wrong++;
        end
      end
    end
    if (wrong == 0)
      note($sformatf("bench reference agrees with the model's %0d fit, %0d prediction and %0d bin cases",
                     FIT_CASES, PRED_CASES, BIN_CASES));
  endtask

  // Power up with both resets together and wait for the channels' first clear
  task automatic power_up();
    clear_all_banks();
    fit_valid = 0;
    drive_resets(1'b0, next_core_rst_n);
    drive_resets(next_presetn, 1'b0);
    #50.0;
    checks_on = 1'b1;
    #50.0;
    drive_resets(1'b1, next_core_rst_n);
    drive_resets(next_presetn, 1'b1);
    check_read(ID, ID_VALUE);
    wait_core_up();
    #1000.0;
    for (int c = 0; c < 4; c++) begin
      apb_read(ch_reg(c, CH_STATUS), 0);
      if ((last_data & 32'h3) != 3)
        fail($sformatf("channel %0d status %08h during the clear after presetn, expected state 3", c,
                       last_data));
    end
    for (int c = 0; c < 4; c++)
      wait_status(c, STATUS_STOPPED);
    check_read(PRED_STAT, 32'h20);
    note("powered up, channels cleared and stopped");
  endtask

  task automatic finish_bench();
    expect_quiet(200.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end
    $finish;
  endtask
