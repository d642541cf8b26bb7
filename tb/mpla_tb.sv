// Manitoulin-PLA top-level testbench
`timescale 1ns/1ps

module mpla_tb;

`include "mpla_tb_model.svh"

  localparam int HISTORY = 262144;
  localparam real DRIVE_DELAY = 2.5;
  localparam real CORE_PERIOD = 8.695;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PRESETN_MIN = 40.0;
  localparam real CORE_RESET_MIN = 17.4;

  // Ports of the design
  logic [3:0] ch_clk = 4'b0;
  logic [47:0] ch_data [4];
  logic [3:0] ch_mark = 4'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] res_tdata;
  wire res_tvalid;
  logic res_tready = 1'b0;
  wire res_tlast;
  wire [5:0] scan_out;

  mpla_top dut (
    .ch0_clk(ch_clk[0]), .ch0_data(ch_data[0]), .ch0_mark(ch_mark[0]),
    .ch1_clk(ch_clk[1]), .ch1_data(ch_data[1]), .ch1_mark(ch_mark[1]),
    .ch2_clk(ch_clk[2]), .ch2_data(ch_data[2]), .ch2_mark(ch_mark[2]),
    .ch3_clk(ch_clk[3]), .ch3_data(ch_data[3]), .ch3_mark(ch_mark[3]),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .pclk(pclk), .presetn(presetn),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .res_tdata(res_tdata), .res_tvalid(res_tvalid), .res_tready(res_tready), .res_tlast(res_tlast),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(6'b0), .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int errors = 0;
  real watchdog_ns = 1.0e6;   // from the start of the present test
  real watchdog_base = 0.0;    // when the present test started
  bit checks_on = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  // Clock periods
  real ch_period [4] = '{10.0, 9.97, 10.03, 9.99};

  // Channel drivers: beat history, mark plan and own timebase
  int beat_count [4] = '{0, 0, 0, 0};
  logic [48:0] beat_log [4][HISTORY];
  real edge_time [4][HISTORY];
  bit mark_all [4] = '{0, 0, 0, 0};
  int mark_until [4] = '{-1, -1, -1, -1};
  int mark_period [4] = '{0, 0, 0, 0};
  int next_mark [4] = '{0, 0, 0, 0};
  int mark_at [4] = '{-1, -1, -1, -1};
  int gap_mark [4] = '{0, 0, 0, 0};
  int gap_until [4] = '{-1, -1, -1, -1};
  int unsigned gap_state [4] = '{32'h3C6E_F372, 32'h2F1B_8A4D, 32'h6A09_E667, 32'h1B87_3593};
  int generator_base [4] = '{0, 0, 0, 0};
  int unsigned noise_state [4] = '{32'h1F2E_3D4C, 32'h5B6A_7988, 32'h0A1B_2C3D, 32'h7E6F_5D4C};
  bit case_active [4] = '{0, 0, 0, 0};
  int case_number [4] = '{0, 0, 0, 0};
  int case_index [4] = '{0, 0, 0, 0};
  int case_first_beat [4] = '{0, 0, 0, 0};

  // Register view kept by the bench
  int cfg_step [4] = '{1, 1, 1, 1};
  int cfg_offset [4] = '{0, 0, 0, 0};
  int fit_valid = 0;
  int coefficient [4][8][9];

  // Vectors from the Python model
  logic [31:0] fit_vectors [FIT_CASES * FIT_CASE_WORDS];
  logic [31:0] pred_vectors [PRED_CASES * PRED_CASE_WORDS];
  logic [31:0] bin_vectors [BIN_CASES * BIN_CASE_WORDS];

  // Result stream: packets as received
  int ready_mode = 1;
  int ready_percent = 50;
  longint core_cycle = 0;
  logic [31:0] current_words [$];
  longint current_cycles [$];
  logic [31:0] packet_words [$];
  longint packet_cycles [$];
  int packet_lengths [$];
  logic [31:0] packet [$];
  longint packet_cycle [$];
  bit stream_sampled_valid = 1'b0;
  bit stream_sampled_ready = 1'b0;
  logic [31:0] stream_sampled_data = 32'h0;
  bit stream_sampled_last = 1'b0;
  bit stream_stalled = 1'b0;
  logic [31:0] stalled_data = 32'h0;
  bit stalled_last = 1'b0;
  int core_edges_up = 0;

  // Values for the pins, applied by the pin process
  bit next_psel = 1'b0;
  bit next_penable = 1'b0;
  bit next_pwrite = 1'b0;
  logic [11:0] next_paddr = 12'h0;
  logic [31:0] next_pwdata = 32'h0;
  bit next_presetn = 1'b0;
  bit next_core_rst_n = 1'b0;
  event pins_update;

  always @(pins_update) begin
    apb_psel = next_psel;
    apb_penable = next_penable;
    apb_pwrite = next_pwrite;
    apb_paddr = next_paddr;
    apb_pwdata = next_pwdata;
    presetn = next_presetn;
    core_rst_n = next_core_rst_n;
  end

  // APB state
  bit apb_abort = 1'b0;
  real apb_free_time = -1.0;
  real apb_done_time = 0.0;
  int apb_done_edge = 0;
  int pclk_edges = 0;
  int pclk_edges_up = 0;
  int presetn_rise_edge = 0;

  // Progress and failure reports
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0.1f ns] %s: %s", $realtime, test_name, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Generate the clocks
  initial begin
    real first;
    if ($value$plusargs("period_ns=%f", first)) begin
      ch_period[0] = first;
      ch_period[1] = first * 0.997;
      ch_period[2] = first * 1.003;
      ch_period[3] = first * 0.999;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // Pick the beat of channel c for rising edge k
  function automatic logic [48:0] next_beat(int c, int k);
    logic [47:0] data;
    bit mark;
    int position;
    int level;
    int n;
    int phase;
    int noise;
    int word_index;

    if (case_active[c]) begin
      word_index = case_number[c] * BIN_CASE_WORDS + 3 + 2 * case_index[c];
      data = {bin_vectors[word_index + 1][15:0], bin_vectors[word_index]};
      mark = bin_vectors[word_index + 1][16];
      if (case_index[c] == 0)
        case_first_beat[c] = k;
      case_index[c]++;
      if (case_index[c] == BIN_CASE_BEATS)
        case_active[c] = 1'b0;
      return {mark, data};
    end

    mark = mark_all[c] || k <= mark_until[c] || k == mark_at[c];
    if (mark_period[c] != 0 && k >= next_mark[c]) begin
      mark = 1'b1;
      next_mark[c] = k + mark_period[c];
    end

    // Mark again 1 to 3 beats later, so that each lane returns to a bin after one, two or three beats
    if (k >= gap_mark[c] && k <= gap_until[c]) begin
      mark = 1'b1;
      gap_state[c] ^= gap_state[c] << 13;
      gap_state[c] ^= gap_state[c] >> 17;
      gap_state[c] ^= gap_state[c] << 5;
      gap_mark[c] = k + 1 + int'(gap_state[c] % 3);
    end

    // Shape the samples as a pulse response with a little noise
    if (mark)
      generator_base[c] = cfg_offset[c];
    else
      generator_base[c] = (generator_base[c] + 4 * cfg_step[c]) % MODULUS;
    for (int lane = 0; lane < 4; lane++) begin
      position = int'((longint'(generator_base[c]) + longint'(lane) * cfg_step[c]) % MODULUS);
      n = position >> 16;
      phase = (position >> 13) & 7;
      level = 500 + (1700 + 25 * phase) * pattern_bit[n] + 650 * pattern_bit[(n + 126) % BINS]
              - 220 * pattern_bit[(n + 125) % BINS] + 90 * pattern_bit[(n + 124) % BINS];
      noise_state[c] ^= noise_state[c] << 13;
      noise_state[c] ^= noise_state[c] >> 17;
      noise_state[c] ^= noise_state[c] << 5;
      noise = int'(noise_state[c] & 127) - 64;
      data[12 * lane +: 12] = 12'(level + noise);
    end
    return {mark, data};
  endfunction

  // Drive the channels
  for (genvar c = 0; c < 4; c++) begin : channel
    initial begin
      ch_data[c] = 48'h0;
      #(0.1 + 2.3 * c);
      forever begin
        #(ch_period[c] / 2.0);
        ch_clk[c] = ~ch_clk[c];
      end
    end

    always @(posedge ch_clk[c]) begin
      int k;
      logic [48:0] beat;
      beat_count[c] = beat_count[c] + 1;
      k = beat_count[c];
      if (k < HISTORY) begin
        edge_time[c][k] = $realtime;
        beat = next_beat(c, k);
        beat_log[c][k] = beat;
      end else begin
        beat = 49'h0;
        if (k == HISTORY)
          fail($sformatf("channel %0d beat history is full", c));
      end
      #(DRIVE_DELAY);
      ch_data[c] = beat[47:0];
      ch_mark[c] = beat[48];
    end
  end

  // Drive res_tready after each core_clk edge
  always @(posedge core_clk) begin
    core_cycle++;
    #1.0;
    case (ready_mode)
      0: res_tready = 1'b0;
      1: res_tready = 1'b1;
      default: res_tready = random_range(0, 99) < ready_percent;
    endcase
  end

  // Sample the stream in mid-cycle, where nothing moves
  always @(negedge core_clk) begin
    stream_sampled_valid = res_tvalid;
    stream_sampled_ready = res_tready;
    stream_sampled_data = res_tdata;
    stream_sampled_last = res_tlast;
    if (checks_on) begin
      if (res_tvalid && (!core_rst_n || core_edges_up < 2))
        fail("res_tvalid is high while the core side is in reset");
      if (stream_stalled && core_rst_n && core_edges_up >= 2
          && (!res_tvalid || res_tdata != stalled_data || res_tlast != stalled_last))
        fail($sformatf("stream word changed while stalled: %08h last %0d became valid %0d %08h last %0d",
                       stalled_data, stalled_last, res_tvalid, res_tdata, res_tlast));
    end
  end

  // Take a word at the edge where it moves
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      current_words.delete();
      current_cycles.delete();
      stream_stalled = 1'b0;
      core_edges_up = 0;
    end else begin
      if (core_edges_up < 1000)
        core_edges_up++;
      stream_stalled = stream_sampled_valid && !stream_sampled_ready;
      stalled_data = stream_sampled_data;
      stalled_last = stream_sampled_last;
      if (stream_sampled_valid && stream_sampled_ready) begin
        current_words.push_back(stream_sampled_data);
        current_cycles.push_back(core_cycle);
        if (stream_sampled_last) begin
          foreach (current_words[i]) begin
            packet_words.push_back(current_words[i]);
            packet_cycles.push_back(current_cycles[i]);
          end
          packet_lengths.push_back(current_words.size());
          current_words.delete();
          current_cycles.delete();
        end
      end
    end
  end

  // Cut the packet in flight as soon as core_rst_n falls
  always @(negedge core_rst_n) begin
    current_words.delete();
    current_cycles.delete();
    stream_stalled = 1'b0;
    core_edges_up = 0;
  end

  // Watch pready around presetn
  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn)
      pclk_edges_up = 0;
    else if (pclk_edges_up < 1000)
      pclk_edges_up++;
  end

  always @(negedge pclk) begin
    if (checks_on && apb_psel && apb_penable && apb_pready && (!presetn || pclk_edges_up < 2))
      fail("apb_pready is high while the APB side is in reset");
  end

  always @(posedge presetn) begin
    presetn_rise_edge = pclk_edges;
  end

  // Register map, command codes and bench state
  localparam int ID = 12'h000;
  localparam int CORE_STAT = 12'h004;
  localparam int FIT_VALID = 12'h008;
  localparam int FIT_CYCLES = 12'h00C;
  localparam int PRED_CTRL = 12'h010;
  localparam int PRED_DATA = 12'h014;
  localparam int PRED_STAT = 12'h018;
  localparam int CH_CMD = 12'h00;
  localparam int CH_STATUS = 12'h04;
  localparam int CH_STEP = 12'h08;
  localparam int CH_OFFSET = 12'h0C;
  localparam int CH_READ = 12'h10;
  localparam int CH_FIT = 12'h14;
  localparam logic [31:0] ID_VALUE = 32'h504C_4101;

  localparam int STOP = 0;
  localparam int RUN = 1;
  localparam int HOLD = 2;
  localparam int STATUS_STOPPED = 4'h0;
  localparam int STATUS_RUN = 4'h5;
  localparam int STATUS_HOLD = 4'hA;

  localparam int ANY = -1;
  localparam int READOUT_COMPLETE = 0;
  localparam int READOUT_FILLED = 1;
  localparam int READOUT_ERROR = 2;
  localparam int READOUT_BAD = 3;

  logic [31:0] last_data = 32'h0;
  bit last_error = 1'b0;
  bit last_aborted = 1'b0;
  int run_reference [4] = '{0, 0, 0, 0};
  int hold_reference [4] = '{0, 0, 0, 0};
  int window_first [4] = '{-1, -1, -1, -1};
  int window_last [4] = '{-1, -1, -1, -1};
  int stop_limit = 5;
  int restart_limit = 7;
  int stop_latency_max = -100;
  int restart_latency_max = -100;
  int stop_latency_apb_max = -100;
  int restart_latency_apb_max = -100;
  int readout_good_words = 0;
  int fit_elapsed = 0;
  real predict_rate = 0.0;

  // Bench procedures, kept in a class so that each is compiled once
  class Bench;

`include "mpla_tb_tasks.svh"
`include "mpla_tb_tests.svh"
`include "mpla_tb_races.svh"
`include "mpla_tb_bridge.svh"

  endclass

  Bench bench;

  // Stop a run that hangs
  initial begin
    forever begin
      #1000.0;
      if ($realtime - watchdog_base > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_base + watchdog_ns));
        $display("BENCH FAIL: %s stopped by the watchdog", test_name);
        $finish;
      end
    end
  end

  // A plusarg may lower a latency limit, so that the check can be seen to fail, but never raise it
  function automatic void tighten_limit(string name, int value, inout int limit);
    if (value > limit) begin
      fail($sformatf("+%s=%0d is above the specification's %0d", name, value, limit));
    end else begin
      limit = value;
      note($sformatf("%s lowered to %0d edges", name, limit));
    end
  endfunction

  // Split a comma-separated list of test names
  function automatic void split_tests(string list, ref string names [$]);
    int first = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > first)
          names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    if (names.size() == 0)
      fail("no test named");
  endfunction

  // Select and run the tests
  initial begin
    int seed;
    int limit;
    string tests [$];
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'h9E37_79B9 * seed);
    if (random_state == 0)
      random_state = 32'h2545_F491;
    if ($value$plusargs("stop_limit=%d", limit))
      tighten_limit("stop_limit", limit, stop_limit);
    if ($value$plusargs("restart_limit=%d", limit))
      tighten_limit("restart_limit", limit, restart_limit);
    note($sformatf("start, ch0_clk period %0.3f ns", ch_period[0]));
    build_pattern();
    bench = new;
    bench.load_vectors();
    bench.check_model_vectors();

    // A run may name several tests, separated by commas; each powers the design up afresh
    split_tests(test_name, tests);
    for (int t = 0; t < tests.size(); t++) begin
      watchdog_base = $realtime;
      if (tests.size() > 1)
        note($sformatf("test %0d of %0d: %s", t + 1, tests.size(), tests[t]));
      case (tests[t])
        "workload": bench.test_workload();
        "stop_restart": bench.test_stop_restart();
        "resets_presetn": bench.test_resets_presetn();
        "resets_core": bench.test_resets_core();
        "resets_both": bench.test_resets_both();
        "readout": bench.test_readout();
        "apb_errors": bench.test_apb_errors();
        "review_cases": bench.test_review_cases();
        "fits": bench.test_fits();
        "lanes": bench.test_lanes();
        "races": bench.test_races();
        "bridge_core_reset": bench.test_bridge_core_reset();
        "bridge_presetn": bench.test_bridge_presetn();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    end

    bench.finish_bench();
  end

endmodule
