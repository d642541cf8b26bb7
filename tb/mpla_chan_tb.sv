// Channel partition testbench
`timescale 1ns/1ps

module mpla_chan_tb;

  localparam int M = 127 * 65536;
  localparam real CORE_PERIOD = 8.695;
  localparam int CLEAR_CYCLES = 512;
  localparam int STOP_LIMIT = 5;
  localparam int RESTART_LIMIT = 7;

  // Ports of the design
  logic ch_clk = 1'b0;
  logic ch_rst_n = 1'b0;
  logic [47:0] smp_data = 48'h0;
  logic smp_mark = 1'b0;
  logic run = 1'b0;
  logic clear = 1'b0;
  wire idle;
  wire busy;
  wire sts_sat;
  wire sts_locked;
  logic [22:0] cfg_step = 23'd1;
  logic [22:0] cfg_offset = 23'd0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire rd_up;
  logic rd_cmd_valid = 1'b0;
  logic [2:0] rd_cmd_phase = 3'd0;
  logic rd_cmd_all = 1'b0;
  wire rd_cmd_done;
  wire rd_cmd_refused;
  wire rd_rec_valid;
  logic rd_rec_ready = 1'b0;
  wire [23:0] rd_rec_sum;
  wire [11:0] rd_rec_count;
  wire [6:0] rd_rec_bin;
  wire [2:0] rd_rec_phase;
  wire rd_rec_last;
  wire [1:0] scan_out;

  mpla_chan dut (
    .ch_clk(ch_clk), .ch_rst_n(ch_rst_n), .smp_data(smp_data), .smp_mark(smp_mark),
    .run(run), .clear(clear), .idle(idle), .busy(busy), .sts_sat(sts_sat), .sts_locked(sts_locked),
    .cfg_step(cfg_step), .cfg_offset(cfg_offset),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .rd_up(rd_up),
    .rd_cmd_valid(rd_cmd_valid), .rd_cmd_phase(rd_cmd_phase), .rd_cmd_all(rd_cmd_all),
    .rd_cmd_done(rd_cmd_done), .rd_cmd_refused(rd_cmd_refused),
    .rd_rec_valid(rd_rec_valid), .rd_rec_ready(rd_rec_ready),
    .rd_rec_sum(rd_rec_sum), .rd_rec_count(rd_rec_count), .rd_rec_bin(rd_rec_bin),
    .rd_rec_phase(rd_rec_phase), .rd_rec_last(rd_rec_last),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(2'b00), .scan_out(scan_out)
  );

  // Run control
  string test_name = "basic";
  string inject = "";
  int seed = 1;
  real ch_period = 10.0;
  real watchdog_ns = 400000.0;

  task automatic fail(string message);
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // Clocks: the channel clock is gated at its root, as the controller does
  logic ch_free = 1'b0;
  bit gate_open = 1'b0;
  int ch_edge = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", ch_period)) begin end
    forever begin
      #(ch_period / 2.0);
      ch_free = 1'b1;
      ch_clk = gate_open;
      ch_edge++;
      #(ch_period / 2.0);
      ch_free = 1'b0;
      ch_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
  end

  // Reference model of the four banks
  int unsigned model_sum [4][1024];
  int unsigned model_count [4][1024];
  bit model_sat = 1'b0;
  bit model_locked = 1'b0;
  int model_base = 0;
  real sat_time = 0.0;
  real lock_time = 0.0;

  // Beats that the stop may or may not take, in order
  int window_addr [8][4];
  int window_sample [8][4];
  int window_length = 0;

  function automatic int position_address(int position);
    return (position >> 16) * 8 + ((position >> 13) & 7);
  endfunction

  function automatic int add_position(int a, longint b);
    longint total;
    total = (longint'(a) + b) % longint'(M);
    return int'(total);
  endfunction

  task automatic model_clear();
    for (int lane = 0; lane < 4; lane++)
      for (int address = 0; address < 1024; address++) begin
        model_sum[lane][address] = 0;
        model_count[lane][address] = 0;
      end
    window_length = 0;
  endtask

  task automatic model_accumulate(int lane, int address, int sample);
    if (model_count[lane][address] == 1023) begin
      if (!model_sat)
        sat_time = $realtime;
      model_sat = 1'b1;
    end else begin
      model_count[lane][address] += 1;
      model_sum[lane][address] += sample;
    end
  endtask

  // Take a beat into the model; a stop window keeps it apart
  task automatic model_beat(logic [47:0] data, bit mark, bit uncertain);
    int base;
    base = mark ? int'(cfg_offset) : model_base;
    for (int lane = 0; lane < 4; lane++) begin
      int position;
      position = add_position(base, longint'(lane) * longint'(cfg_step));
      if (uncertain) begin
        window_addr[window_length][lane] = position_address(position);
        window_sample[window_length][lane] = int'(data[12 * lane +: 12]);
      end else
        model_accumulate(lane, position_address(position), int'(data[12 * lane +: 12]));
    end
    if (uncertain)
      window_length++;
    model_base = add_position(base, 4 * longint'(cfg_step));
  endtask

  // Fold the first accepted beats of the stop window into the model
  task automatic model_settle(int taken);
    for (int beat = 0; beat < taken; beat++)
      for (int lane = 0; lane < 4; lane++)
        model_accumulate(lane, window_addr[beat][lane], window_sample[beat][lane]);
    window_length = 0;
  endtask

  // Channel side: controller and digitizer, one call per free-running edge
  bit busy_mid = 1'b0;
  real release_time = 0.0;
  real ch_reset_start = -1.0e9;
  int run_high_cycles = 0;
  int run_applied_cycles = 0;
  int run_low_cycles = 1000;
  bit restart_mark = 1'b0;
  real clear_started = -1.0;
  bit clearing = 1'b0;
  bit in_reset = 1'b1;
  int gated_edges = 0;
  logic [47:0] beat_data;

  bit request_held = 1'b0;

  task automatic ch_tick(bit next_run, bit next_clear, bit mark, bit wait_busy = 1'b0);
    @(posedge ch_free);
    if (gate_open)
      gated_edges++;
    request_held = wait_busy && busy_mid && (next_run && !run || next_clear) && inject != "run_while_busy";
    if (request_held) begin
      next_run = run;
      next_clear = 1'b0;
    end
    #1;
    if ((next_run && !run || next_clear) && busy_mid)
      fail("bench: run or clear raised while busy is high");
    if (next_run && !run) begin
      model_locked = 1'b0;
      run_high_cycles = 0;
      run_applied_cycles = 0;
    end
    if (!next_run && run) begin
      run_low_cycles = 0;
      window_length = 0;
    end
    run = next_run;
    clear = next_clear;
    #1;
    beat_data = {$urandom, $urandom};
    smp_data = beat_data;
    smp_mark = mark;
    if (run) begin
      if (mark && run_high_cycles < 8 && !restart_mark)
        fail("bench: marked beat too soon after run rose");
      if (mark) begin
        model_locked = 1'b1;
        lock_time = $realtime;
      end
      if (model_locked)
        model_beat(beat_data, mark, 1'b0);
      run_high_cycles++;
      if (!busy_mid)
        run_applied_cycles++;
    end else begin
      if (model_locked && run_low_cycles <= STOP_LIMIT)
        model_beat(beat_data, mark, 1'b1);
      run_low_cycles++;
    end
  endtask

  task automatic ch_idle_cycles(int count);
    repeat (count)
      ch_tick(run, 1'b0, 1'b0);
  endtask

  task automatic ch_run_beats(int count, int mark_every);
    for (int beat = 0; beat < count; beat++)
      ch_tick(1'b1, 1'b0, mark_every > 0 && beat % mark_every == 0 && run_high_cycles >= 8);
  endtask

  task automatic wait_channel(string what, int limit, bit want_idle, bit want_busy);
    int waited;
    waited = 0;
    while (!(idle == want_idle && busy == want_busy)) begin
      if (waited == limit)
        fail($sformatf("%s: idle %0b busy %0b not reached within %0d channel cycles", what, want_idle,
                       want_busy, limit));
      ch_tick(run, 1'b0, 1'b0);
      waited++;
    end
  endtask

  // Raise run once busy is low, as the controller does
  task automatic ch_raise_run();
    do
      ch_tick(1'b1, 1'b0, 1'b0, 1'b1);
    while (request_held);
  endtask

  // Lower run and wait for the drain
  task automatic hold_channel();
    wait_channel("run to hold", 20000, idle, 1'b0);
    ch_tick(1'b0, 1'b0, 1'b0);
    repeat (4)
      ch_idle_cycles(1);
    wait_channel("drain after run fell", 32, 1'b1, 1'b0);
  endtask

  // Pulse clear and watch the sweep; a deferred clear starts once busy falls
  task automatic clear_channel(bit deferrable);
    int waited;
    int quiet;
    int low;
    clearing = 1'b1;
    do
      ch_tick(run, 1'b1, 1'b0, 1'b1);
    while (request_held);
    waited = 0;
    quiet = 0;
    while (idle) begin
      if (!deferrable && waited > 8)
        fail("clear: idle still high eight cycles after the clear pulse");
      if (busy_mid)
        quiet = 0;
      else
        quiet++;
      if (deferrable && quiet > 32)
        fail("clear: a clear held back by a readout did not start within 32 cycles of busy falling");
      ch_idle_cycles(1);
      waited++;
    end
    clear_started = $realtime;
    // Count the sweep from the end of a readout that held the clear back
    low = 0;
    quiet = 0;
    while (!idle) begin
      if (quiet > CLEAR_CYCLES + 16 + (deferrable ? 32 : 0))
        fail($sformatf("clear: idle still low %0d cycles after the sweep started", quiet));
      if (low > 20000)
        fail("clear: idle low for 20000 cycles");
      ch_idle_cycles(1);
      low++;
      if (!busy_mid)
        quiet++;
    end
    if (low < CLEAR_CYCLES - 4)
      fail($sformatf("clear: idle back after %0d cycles, the sweep takes %0d", low, CLEAR_CYCLES));
    note($sformatf("clear: idle low for %0d cycles, started %0d cycles after the pulse", low, waited));
    model_clear();
    clearing = 1'b0;
  endtask

  // Assert the channel reset for four running cycles, then gate the clock
  task automatic reset_channel();
    ch_tick(1'b0, 1'b0, 1'b0);
    ch_rst_n = 1'b0;
    in_reset = 1'b1;
    model_locked = 1'b0;
    model_sat = 1'b0;
    window_length = 0;
    repeat (4)
      ch_tick(1'b0, 1'b0, 1'b0);
    gate_open = 1'b0;
    ch_idle_cycles(8);
  endtask

  // Stop from run or hold: drain, clear, reset and gate
  task automatic stop_channel();
    if (run)
      hold_channel();
    wait_channel("stop", 20000, 1'b1, 1'b0);
    clear_channel(1'b0);
    reset_channel();
  endtask

  // Start from stopped; the reset is released on the second gated edge
  task automatic start_channel(bit with_run, bit mark_on_last = 1'b0);
    gate_open = 1'b1;
    gated_edges = 0;
    ch_tick(1'b0, 1'b0, 1'b0);
    @(posedge ch_free);
    #0.5;
    ch_rst_n = 1'b1;
    in_reset = 1'b0;
    release_time = $realtime;
    #0.5;
    if (with_run) begin
      model_locked = 1'b0;
      run_high_cycles = 0;
      run_applied_cycles = 0;
      run = 1'b1;
    end
    #1;
    beat_data = {$urandom, $urandom};
    smp_data = beat_data;
    smp_mark = 1'b0;
    gated_edges++;
    if (with_run && mark_on_last) begin
      // Present unmarked beats up to the last cycle that the restart may take
      restart_mark = 1'b1;
      while (gated_edges < RESTART_LIMIT - 1)
        ch_tick(1'b1, 1'b0, 1'b0);
      ch_tick(1'b1, 1'b0, 1'b1);
      restart_mark = 1'b0;
    end
  endtask

  // Power-up: reset, clear the banks, reset again and gate
  task automatic power_up();
    gate_open = 1'b1;
    ch_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4)
      ch_tick(1'b0, 1'b0, 1'b0);
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    in_reset = 1'b0;
    release_time = $realtime;
    ch_idle_cycles(4);
    wait_channel("power-up", 64, 1'b1, 1'b0);
    clear_channel(1'b0);
    reset_channel();
  endtask

  // Core side: the readout unit's command driver
  localparam int TAKEN = 0;
  localparam int REFUSED = 1;
  localparam int EITHER = 2;
  int command_expect = EITHER;
  bit command_answered = 1'b0;
  bit command_refused = 1'b0;
  bit command_dropped = 1'b0;
  int answer_limit = 400;

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
    #1;
  endtask

  task automatic wait_up(string what);
    int waited;
    waited = 0;
    @(posedge core_clk);
    #1;
    while (!rd_up) begin
      if (waited == 400)
        fail($sformatf("%s: rd_up not high within 400 core cycles", what));
      @(posedge core_clk);
      #1;
      waited++;
    end
  endtask

  // Send one command and hold it until the answer; returns 1 if taken
  bit send_now = 1'b0;

  task automatic send_command(int phase, bit all, int expect_outcome, output bit taken);
    int waited;
    if (!send_now) begin
      @(posedge core_clk);
      #1;
    end
    send_now = 1'b0;
    if (!rd_up)
      fail("bench: command sent while rd_up is low");
    command_expect = expect_outcome;
    command_answered = 1'b0;
    command_dropped = 1'b0;
    rd_cmd_phase = phase[2:0];
    rd_cmd_all = all;
    rd_cmd_valid = 1'b1;
    waited = 0;
    while (!command_answered && !command_dropped) begin
      @(posedge core_clk);
      #1;
      waited++;
      if (waited == 2 && inject == "drop_command")
        rd_cmd_valid = 1'b0;
      if (waited == 2 && inject == "change_command")
        rd_cmd_phase = rd_cmd_phase + 3'd1;
      if (waited == answer_limit)
        fail($sformatf("rd_cmd_done: no answer within %0d core cycles", answer_limit));
    end
    rd_cmd_valid = 1'b0;
    taken = command_answered && !command_refused;
  endtask

  // Core side: record acceptance with random and forced stalls
  int ready_percent = 70;
  bit ready_stall = 1'b0;

  always @(posedge core_clk) begin
    #1;
    rd_rec_ready = !ready_stall && ($urandom % 100 < ready_percent);
  end

  // Expected record stream of the open command
  bit readout_open = 1'b0;
  int record_index = 0;
  int record_total = 0;
  int record_first_phase = 0;
  int readout_count = 0;
  bit window_candidate [8];
  real last_record_time = 0.0;
  real answer_time = 0.0;
  int records_received = 0;

  function automatic int record_total_for(bit all);
    return all ? 1016 : 127;
  endfunction

  // Core-side protocol monitor, sampled mid-cycle
  bit done_before = 1'b0;
  bit up_before = 1'b0;
  bit command_seen = 1'b0;
  bit command_all_seen = 1'b0;
  logic [2:0] command_phase_seen = 3'd0;
  real core_reset_time = -1.0e9;
  real ch_reset_time = -1.0e9;
  int core_low_cycles = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n)
      core_reset_time = $realtime;
    if (!ch_rst_n)
      ch_reset_time = $realtime;

    // Check rd_up against both resets
    if (!core_rst_n)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    if (rd_up && core_low_cycles >= 2)
      fail("rd_up high while core_rst_n is asserted");
    if (rd_up && !ch_rst_n && ch_reset_start > 0.0 && $realtime - ch_reset_start > 5 * ch_period)
      fail("rd_up high while ch_rst_n has been asserted for five channel cycles");

    // Check that nothing is offered while the crossing is down
    if (!rd_up && rd_cmd_done)
      fail("rd_cmd_done high while rd_up is low");
    if (!rd_up && rd_rec_valid)
      fail("rd_rec_valid high while rd_up is low");
    if (!rd_up && up_before && $realtime - core_reset_time > 4 * CORE_PERIOD
        && $realtime - ch_reset_time > 12 * ch_period)
      fail("rd_up fell with no reset asserted");

    // Drop an open command when the crossing goes down
    if (!rd_up && up_before) begin
      if (readout_open)
        note($sformatf("rd_up fell: readout dropped after %0d of %0d records", record_index, record_total));
      command_dropped = rd_cmd_valid || readout_open;
      readout_open = 1'b0;
      command_seen = 1'b0;
    end

    // Follow the command: its fields are held until the answer
    if (rd_up && rd_cmd_valid && !command_seen && !command_answered) begin
      command_seen = 1'b1;
      command_phase_seen = rd_cmd_phase;
      command_all_seen = rd_cmd_all;
      records_received = 0;
    end
    if (command_seen && !command_answered) begin
      if (!rd_cmd_valid && rd_up)
        fail("bench: rd_cmd_valid lowered before rd_cmd_done");
      if (rd_cmd_valid && (rd_cmd_phase != command_phase_seen || rd_cmd_all != command_all_seen))
        fail("bench: command fields changed before rd_cmd_done");
    end

    // Check the answer: one single-cycle pulse for each command
    if (rd_cmd_done) begin
      if (done_before)
        fail("rd_cmd_done high in two successive cycles");
      if (!rd_cmd_valid || !command_seen || command_answered)
        fail("rd_cmd_done with no command pending");
      command_answered = 1'b1;
      command_refused = rd_cmd_refused;
      command_seen = 1'b0;
      answer_time = $realtime;
      if (rd_cmd_refused && records_received > 0)
        fail("rd_cmd_refused: records were sent for a refused command");
      if (rd_cmd_refused && command_expect == TAKEN)
        fail($sformatf("rd_cmd_refused: command for phase %0d all %0b refused with the channel in hold",
                       command_phase_seen, command_all_seen));
      if (!rd_cmd_refused && command_expect == REFUSED)
        fail($sformatf("rd_cmd_done: command for phase %0d all %0b taken with the channel out of hold",
                       command_phase_seen, command_all_seen));
      if (!rd_cmd_refused && !readout_open) begin
        readout_open = 1'b1;
        record_index = records_received;
        record_total = record_total_for(command_all_seen);
        record_first_phase = command_all_seen ? 0 : int'(command_phase_seen);
      end
    end
    done_before = rd_cmd_done;

    // Check every record against the model
    if (rd_rec_valid && !readout_open && !command_seen)
      fail("rd_rec_valid high with no readout taken");
    if (rd_rec_valid && rd_rec_ready && rd_up) begin
      if (command_seen && !readout_open) begin
        readout_open = 1'b1;
        record_index = 0;
        record_total = record_total_for(command_all_seen);
        record_first_phase = command_all_seen ? 0 : int'(command_phase_seen);
      end
      check_record();
      records_received++;
      record_index++;
      last_record_time = $realtime;
      if (record_index == record_total) begin
        readout_open = 1'b0;
        readout_count++;
        finish_readout();
      end
    end
    up_before = rd_up;
  end

  task automatic check_record();
    int phase;
    int bin;
    int address;
    bit last;
    bit any;
    phase = record_first_phase + record_index / 127;
    bin = record_index % 127;
    address = bin * 8 + phase;
    last = (record_index == record_total - 1);
    if (int'(rd_rec_phase) != phase || int'(rd_rec_bin) != bin)
      fail($sformatf("record %0d: bin %0d phase %0d, expected bin %0d phase %0d", record_index,
                     rd_rec_bin, rd_rec_phase, bin, phase));
    if (rd_rec_last != last)
      fail($sformatf("record %0d of %0d: rd_rec_last %0b", record_index, record_total, rd_rec_last));

    // Match one of the stop window's outcomes
    if (record_index == 0)
      for (int taken = 0; taken < 8; taken++)
        window_candidate[taken] = (taken <= window_length);
    any = 1'b0;
    for (int taken = 0; taken <= window_length; taken++) begin
      longint sum;
      longint count;
      int lane_count [4];
      int lane_sum [4];
      if (!window_candidate[taken])
        continue;
      for (int lane = 0; lane < 4; lane++) begin
        lane_count[lane] = int'(model_count[lane][address]);
        lane_sum[lane] = int'(model_sum[lane][address]);
        for (int beat = 0; beat < taken; beat++)
          if (window_addr[beat][lane] == address && lane_count[lane] < 1023) begin
            lane_count[lane]++;
            lane_sum[lane] += window_sample[beat][lane];
          end
      end
      sum = 0;
      count = 0;
      for (int lane = 0; lane < 4; lane++) begin
        sum += lane_sum[lane];
        count += lane_count[lane];
      end
      if (sum == longint'(rd_rec_sum) && count == longint'(rd_rec_count))
        any = 1'b1;
      else
        window_candidate[taken] = 1'b0;
      if (taken == 0 && window_length == 0 && !any)
        fail($sformatf("record %0d (bin %0d phase %0d): sum %0d count %0d, expected sum %0d count %0d",
                       record_index, bin, phase, rd_rec_sum, rd_rec_count, sum, count));
    end
    if (!any)
      fail($sformatf("record %0d (bin %0d phase %0d): sum %0d count %0d matches no stop outcome (%0d beats, %0d %0d with none)",
                     record_index, bin, phase, rd_rec_sum, rd_rec_count, window_length,
                     model_sum[0][address] + model_sum[1][address] + model_sum[2][address] + model_sum[3][address],
                     model_count[0][address] + model_count[1][address] + model_count[2][address] + model_count[3][address]));
  endtask

  task automatic finish_readout();
    int taken;
    if (window_length == 0 || record_total != 1016)
      return;
    taken = -1;
    for (int candidate = 0; candidate <= window_length; candidate++)
      if (window_candidate[candidate] && taken < 0)
        taken = candidate;
    note($sformatf("stop: %0d of the %0d beats after run fell were taken", taken, window_length));
    model_settle(taken);
  endtask

  // Channel-side monitor: idle, busy and the status flags
  always @(negedge ch_free) begin
    busy_mid = busy;
    if (!ch_rst_n && ch_reset_start < 0.0)
      ch_reset_start = $realtime;
    if (ch_rst_n)
      ch_reset_start = -1.0e9;
    if (gate_open && ch_rst_n && !in_reset) begin
      // Check idle against accumulation and the clear sweep
      if (idle && run && model_locked && run_high_cycles > 2 && $realtime - lock_time > 3 * ch_period)
        fail("idle high while the channel accumulates");
      if (idle && clear_started > 0.0 && clearing && $realtime - clear_started < (CLEAR_CYCLES - 8) * ch_period)
        fail("idle high during the clear sweep");
      if (!idle && !run && run_low_cycles > 24 && !clearing && $realtime - release_time > 16 * ch_period)
        fail("idle low in hold with no clear");

      // Check busy against the open readout
      if (!busy && readout_open && $realtime - answer_time > ch_period
          && $realtime - release_time > 16 * ch_period)
        fail("busy low while a readout is open");
      if (busy && !readout_open && !rd_cmd_valid && $realtime - last_record_time > 16 * ch_period
          && $realtime - answer_time > 16 * ch_period)
        fail("busy high with no readout and an empty record FIFO");

      // Check the saturation flag
      if (sts_sat && !model_sat)
        fail("sts_sat high before any bin saturated");
      if (!sts_sat && model_sat && $realtime - sat_time > 10 * ch_period)
        fail("sts_sat low ten cycles after a bin saturated");

      // Check the lock flag
      if (sts_locked && run && !model_locked && run_applied_cycles > 2)
        fail("sts_locked high after run rose and before a marked beat");
      if (!sts_locked && model_locked && $realtime - lock_time > 10 * ch_period)
        fail("sts_locked low ten cycles after a marked beat was accumulated");
    end
    if (!ch_rst_n && ch_reset_start > 0.0 && $realtime - ch_reset_start > 3 * ch_period) begin
      if (sts_sat || sts_locked)
        fail("sts_sat or sts_locked high during the channel reset");
      if (busy)
        fail("busy high during the channel reset");
    end
  end

  // Read one phase or all phases and wait for the last record
  task automatic readout(int phase, bit all, int expect_outcome, output bit taken);
    int waited;
    send_command(phase, all, expect_outcome, taken);
    waited = 0;
    while (taken && (readout_open || records_received == 0) && !command_dropped) begin
      @(posedge core_clk);
      waited++;
      if (waited == 40000)
        fail("readout: records stopped coming");
    end
    #1;
  endtask

  task automatic read_phase(int phase);
    bit taken;
    readout(phase, 1'b0, TAKEN, taken);
    note($sformatf("readout of phase %0d matched", phase));
  endtask

  task automatic read_all();
    bit taken;
    readout(0, 1'b1, TAKEN, taken);
    note("readout of all phases matched");
  endtask

  // Keep the channel going until the readout crossing is up
  task automatic ch_until_up(string what);
    int waited;
    waited = 0;
    while (!rd_up) begin
      if (waited == 400)
        fail($sformatf("%s: rd_up not high within 400 channel cycles", what));
      ch_tick(run, 1'b0, 1'b0);
      waited++;
    end
  endtask

  // Wait for the channel side while the core side works
  bit core_done = 1'b0;

  task automatic ch_wait_core();
    while (!core_done)
      ch_tick(run, 1'b0, 1'b0);
    core_done = 1'b0;
  endtask

  task automatic configure(int step, int offset);
    if (ch_rst_n)
      fail("bench: settings changed out of reset");
    cfg_step = step[22:0];
    cfg_offset = offset[22:0];
  endtask

  // Test: accumulate, hold, read, refused commands, clear
  task automatic test_basic();
    bit taken;
    configure(32'h0002_F3A1, 32'h0012_3457);
    start_channel(1'b1);
    ch_until_up("start");
    ch_idle_cycles(10);
    note("run with marks");
    ch_run_beats(200, 61);

    // Check that commands are refused in run
    fork
      begin
        readout(3, 1'b0, REFUSED, taken);
        readout(0, 1'b1, REFUSED, taken);
        core_done = 1'b1;
      end
      ch_wait_core();
    join
    note("commands in run refused");
    ch_run_beats(100, 0);
    hold_channel();

    // Read with random stalls, then with a long stall
    fork
      begin
        read_all();
        read_phase(5);
        ready_stall = 1'b1;
        fork
          read_phase(2);
          begin
            core_cycles(300);
            ready_stall = 1'b0;
          end
        join
        core_done = 1'b1;
      end
      ch_wait_core();
    join

    // Rerun from hold: beats before the mark are not accumulated
    note("run again from hold");
    ch_raise_run();
    ch_run_beats(30, 0);
    ch_run_beats(60, 25);
    hold_channel();
    fork
      begin
        read_all();
        core_done = 1'b1;
      end
      ch_wait_core();
    join

    // Check that a command during the clear sweep is refused
    fork
      begin
        core_cycles(40);
        readout(1, 1'b0, REFUSED, taken);
      end
      clear_channel(1'b0);
    join
    fork
      begin
        read_phase(7);
        read_phase(0);
        core_done = 1'b1;
      end
      ch_wait_core();
    join
    stop_channel();
  endtask

  // Test: repeated hits on one bin until it saturates, and the restart latency
  task automatic test_saturate();
    note("every beat on the same four bins");
    configure(M / 4, 32'h0040_2000);
    start_channel(1'b1, 1'b1);
    ch_until_up("start");
    for (int beat = 0; beat < 1040; beat++)
      ch_tick(1'b1, 1'b0, 1'b0);
    if (!model_sat)
      fail("bench: no bin saturated");
    hold_channel();
    fork
      begin
        read_phase(1);
        read_all();
        core_done = 1'b1;
      end
      ch_wait_core();
    join
    note("saturation kept across hold and clear");
    clear_channel(1'b0);
    if (!sts_sat)
      fail("sts_sat cleared by clear");
    reset_channel();

    // Check that a mark in the last cycle of the restart is accumulated
    configure(32'h0000_4011, 32'h0000_0000);
    start_channel(1'b1, 1'b1);
    ch_until_up("restart");
    ch_run_beats(50, 0);
    hold_channel();
    fork
      begin
        read_phase(0);
        read_all();
        core_done = 1'b1;
      end
      ch_wait_core();
    join
    stop_channel();
  endtask

  // Test: core reset and channel reset in mid-readout
  task automatic test_resets();
    bit taken;
    configure(32'h0001_1111, 32'h0007_0000);
    start_channel(1'b1);
    ch_until_up("start");
    ch_idle_cycles(10);
    ch_run_beats(150, 40);
    hold_channel();

    // Abort a readout with core_rst_n alone; the bins are kept
    fork
      begin
        ready_stall = 1'b0;
        fork
          readout(0, 1'b1, TAKEN, taken);
          begin
            core_cycles(200);
            @(posedge core_clk);
            #2;
            core_rst_n = 1'b0;
            note("core_rst_n asserted in mid-readout");
            core_cycles(2);
            core_rst_n = 1'b1;
          end
        join
        if (readout_count != 0 || !command_dropped)
          fail("core reset: readout was not dropped");
        wait_up("after core_rst_n");
        read_all();
        core_done = 1'b1;
      end
      ch_wait_core();
    join

    // Read in the first cycle after rd_up rises
    fork
      begin
        core_rst_n = 1'b0;
        core_cycles(2);
        core_rst_n = 1'b1;
        wait_up("second core_rst_n");
        send_now = 1'b1;
        read_phase(4);
        core_done = 1'b1;
      end
      ch_wait_core();
    join

    // Abort a readout with the channel reset, as after presetn
    fork
      begin
        fork
          readout(0, 1'b1, TAKEN, taken);
          begin
            core_cycles(300);
            core_done = 1'b1;
          end
        join
      end
      begin
        ch_wait_core();
        note("ch_rst_n asserted in mid-readout");
        ch_tick(1'b0, 1'b0, 1'b0);
        ch_rst_n = 1'b0;
        in_reset = 1'b1;
        model_locked = 1'b0;
        model_sat = 1'b0;
        ch_idle_cycles(4);
        ch_rst_n = 1'b1;
        in_reset = 1'b0;
        release_time = $realtime;
        ch_idle_cycles(2);
      end
    join
    if (!command_dropped)
      fail("channel reset: readout was not dropped");
    ch_until_up("after ch_rst_n");
    wait_channel("after channel reset", 64, 1'b1, 1'b0);
    clear_channel(1'b0);
    reset_channel();

    // Stop and start again, then read what the new run took
    configure(32'h0003_0001, 32'h0001_0000);
    start_channel(1'b1);
    ch_until_up("restart");
    ch_idle_cycles(10);
    ch_run_beats(100, 33);
    hold_channel();
    fork
      begin
        read_all();
        core_done = 1'b1;
      end
      ch_wait_core();
    join
    stop_channel();
  endtask

  // Test: readout commands that meet a clear pulse or a rise of run
  task automatic test_races();
    bit taken;
    int taken_count;
    configure(32'h0002_0203, 32'h0000_4000);
    start_channel(1'b1);
    ch_until_up("start");
    taken_count = 0;
    for (int offset = 0; offset < 14; offset++) begin
      ch_idle_cycles(10);
      ch_run_beats(40, 30);
      hold_channel();
      ch_idle_cycles(4);
      note($sformatf("clear %0d channel cycles after the command", offset));
      fork
        begin
          readout(offset % 8, 1'b0, EITHER, taken);
          if (taken)
            taken_count++;
        end
        begin
          ch_idle_cycles(offset);
          clear_channel(1'b1);
        end
      join
      fork
        begin
          readout(offset % 8, 1'b0, TAKEN, taken);
          core_done = 1'b1;
        end
        ch_wait_core();
      join
      wait_channel("after the race", 64, 1'b1, 1'b0);
      ch_raise_run();
    end
    note($sformatf("%0d of 14 commands taken ahead of the clear", taken_count));
    if (taken_count == 0 || taken_count == 14)
      fail("races: the clear sweep did not reach both outcomes");

    // Sweep a rise of run across the arrival of a command
    taken_count = 0;
    for (int offset = 0; offset < 10; offset++) begin
      ch_run_beats(40, 30);
      hold_channel();
      ch_idle_cycles(4);
      note($sformatf("run %0d channel cycles after the command", offset));
      fork
        begin
          readout(offset % 8, 1'b0, EITHER, taken);
          if (taken)
            taken_count++;
          core_done = 1'b1;
        end
        begin
          ch_idle_cycles(offset);
          ch_raise_run();
          ch_wait_core();
        end
      join
      while (busy_mid)
        ch_idle_cycles(1);
      ch_idle_cycles(10);
    end
    note($sformatf("%0d of 10 commands taken ahead of run", taken_count));
    if (taken_count == 0 || taken_count == 10)
      fail("races: the run sweep did not reach both outcomes");
    ch_run_beats(40, 30);
    hold_channel();
    fork
      begin
        read_all();
        core_done = 1'b1;
      end
      ch_wait_core();
    join
    stop_channel();
  endtask

  // Run the selected test
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("inject=%s", inject)) begin end
    void'($urandom(seed));
    note($sformatf("test %s seed %0d channel period %0.3f ns", test_name, seed, ch_period));
    power_up();
    model_clear();
    case (test_name)
      "basic": test_basic();
      "saturate": test_saturate();
      "resets": test_resets();
      "races": test_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d readouts matched", readout_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
