// Reference model of bins, fit and prediction

  localparam int BINS = 127;
  localparam int PHASES = 8;
  localparam int WORDS = 1024;
  localparam int MODULUS = 127 << 16;
  localparam int COUNT_LIMIT = 1023;
  localparam int SUM_MASK = 32'h003F_FFFF;
  localparam longint ONE = 64'sd1 << 22;
  localparam int FIT_CASES = 16;
  localparam int FIT_CASE_WORDS = 263;
  localparam int PRED_CASES = 6;
  localparam int PRED_CASE_WORDS = 539;
  localparam int BIN_CASES = 4;
  localparam int BIN_CASE_WORDS = 4235;
  localparam int BIN_CASE_BEATS = 1100;
  localparam logic [31:0] FILLER = 32'hFFFF_FFFF;

  bit pattern_bit [BINS];

  // Committed bins of each channel: channel, lane, address
  int unsigned bank_sum [4][4][WORDS];
  int unsigned bank_count [4][4][WORDS];
  bit bank_saturated [4];

  // Working copy used while a window is searched
  int unsigned work_sum [4][WORDS];
  int unsigned work_count [4][WORDS];
  int work_total;
  int work_base;
  bit work_locked;
  bit work_saturated;
  int work_step;
  int work_offset;

  // Bins read back from the stream, by address
  int unsigned read_sum [WORDS];
  int unsigned read_count [WORDS];
  bit read_seen [WORDS];

  // Fit and prediction operands
  int unsigned fit_sum [BINS];
  int unsigned fit_count [BINS];
  int fit_w [9];
  int fit_observations;
  int predict_w [9];
  bit predict_bit [512];
  int predict_length;
  int predict_value [512];

  // Build the PRBS7 pattern
  function automatic void build_pattern();
    for (int i = 0; i < BINS; i++)
      pattern_bit[i] = (i < 7) ? 1'b1 : (pattern_bit[i - 6] ^ pattern_bit[i - 7]);
  endfunction

  function automatic longint wrap32(longint value);
    return longint'(int'(value));
  endfunction

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  function automatic int bin_address(int position);
    return (position >> 16) * 8 + ((position >> 13) & 7);
  endfunction

  // Fit fit_sum and fit_count into fit_w
  function automatic void reference_fit();
    longint p [9][9];
    longint w [9];
    longint px [9];
    longint k [9];
    bit x [9];
    longint y;
    longint d;
    longint r;
    longint e;
    longint total;

    for (int i = 0; i < 9; i++) begin
      w[i] = 0;
      for (int j = 0; j < 9; j++)
        p[i][j] = (i == j) ? (64'sd16 << 22) : 64'sd0;
    end
    fit_observations = 0;

    for (int n = 0; n < BINS; n++) begin
      if (fit_count[n] != 0) begin
        fit_observations++;
        y = (longint'(fit_sum[n]) << 16) / longint'(fit_count[n]);
        for (int j = 0; j < 8; j++)
          x[j] = pattern_bit[(n - j + BINS) % BINS];
        x[8] = 1'b1;

        // form P times the regressor
        for (int i = 0; i < 9; i++) begin
          total = 0;
          for (int j = 0; j < 9; j++)
            if (x[j])
              total += (i <= j) ? p[i][j] : p[j][i];
          px[i] = saturate32(total);
        end

        // limit the denominator and invert it
        d = ONE;
        for (int i = 0; i < 9; i++)
          if (x[i])
            d += px[i];
        if (d < ONE)
          d = ONE;
        if (d > 64'sd2147483647)
          d = 64'sd2147483647;
        r = (64'sd1 << 44) / d;

        // gain, error, coefficients, then P
        for (int i = 0; i < 9; i++)
          k[i] = wrap32((px[i] * r) >>> 22);
        total = y;
        for (int i = 0; i < 9; i++)
          if (x[i])
            total -= w[i];
        e = wrap32(total);
        for (int i = 0; i < 9; i++)
          w[i] = wrap32(w[i] + ((k[i] * e) >>> 22));
        for (int i = 0; i < 9; i++)
          for (int j = i; j < 9; j++)
            p[i][j] = wrap32(p[i][j] - ((k[i] * px[j]) >>> 22));
      end
    end

    for (int i = 0; i < 9; i++)
      fit_w[i] = int'(w[i]);
  endfunction

  // Predict predict_length values from predict_w and predict_bit
  function automatic void reference_predict();
    longint total;
    for (int t = 0; t < predict_length; t++) begin
      total = predict_w[8];
      for (int j = 0; j < 8; j++)
        if (t - j >= 0 && predict_bit[t - j])
          total += predict_w[j];
      predict_value[t] = int'(total);
    end
  endfunction

  // Merged record of a committed bin
  function automatic logic [31:0] merged_sum(int c, int address);
    int unsigned total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += bank_sum[c][lane][address];
    return total & 32'h00FF_FFFF;
  endfunction

  function automatic logic [31:0] merged_count(int c, int address);
    int unsigned total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += bank_count[c][lane][address];
    return total & 32'h0000_0FFF;
  endfunction

  // Load the committed bins of a channel into the working copy
  function automatic void work_load(int c, int step, int offset);
    work_total = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int a = 0; a < WORDS; a++) begin
        work_sum[lane][a] = bank_sum[c][lane][a];
        work_count[lane][a] = bank_count[c][lane][a];
        work_total += bank_count[c][lane][a];
      end
    work_saturated = bank_saturated[c];
    work_locked = 1'b0;
    work_base = 0;
    work_step = step;
    work_offset = offset;
  endfunction

  function automatic void work_clear(int step, int offset);
    for (int lane = 0; lane < 4; lane++)
      for (int a = 0; a < WORDS; a++) begin
        work_sum[lane][a] = 0;
        work_count[lane][a] = 0;
      end
    work_total = 0;
    work_saturated = 1'b0;
    work_locked = 1'b0;
    work_base = 0;
    work_step = step;
    work_offset = offset;
  endfunction

  // Accumulate one beat into the working copy, following the lock rule
  function automatic void work_beat(logic [47:0] data, bit mark);
    int position;
    int address;
    if (mark) begin
      work_base = work_offset;
      work_locked = 1'b1;
    end else if (work_locked) begin
      work_base = (work_base + 4 * work_step) % MODULUS;
    end else begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      position = int'((longint'(work_base) + longint'(lane) * work_step) % MODULUS);
      address = bin_address(position);
      if (work_count[lane][address] == COUNT_LIMIT) begin
        work_saturated = 1'b1;
      end else begin
        work_count[lane][address]++;
        work_sum[lane][address] = (work_sum[lane][address] + int'(data[12 * lane +: 12])) & SUM_MASK;
        work_total++;
      end
    end
  endfunction

  function automatic void work_commit(int c);
    for (int lane = 0; lane < 4; lane++)
      for (int a = 0; a < WORDS; a++) begin
        bank_sum[c][lane][a] = work_sum[lane][a];
        bank_count[c][lane][a] = work_count[lane][a];
      end
    bank_saturated[c] = work_saturated;
  endfunction

  function automatic void bank_clear(int c);
    for (int lane = 0; lane < 4; lane++)
      for (int a = 0; a < WORDS; a++) begin
        bank_sum[c][lane][a] = 0;
        bank_count[c][lane][a] = 0;
      end
    bank_saturated[c] = 1'b0;
  endfunction

  // Compare the working copy with every bin read back
  function automatic bit work_matches_read();
    int unsigned total_sum;
    int unsigned total_count;
    for (int n = 0; n < BINS; n++)
      for (int p = 0; p < PHASES; p++) begin
        total_sum = 0;
        total_count = 0;
        for (int lane = 0; lane < 4; lane++) begin
          total_sum += work_sum[lane][n * 8 + p];
          total_count += work_count[lane][n * 8 + p];
        end
        if ((total_sum & 32'h00FF_FFFF) != read_sum[n * 8 + p] || (total_count & 32'hFFF) != read_count[n * 8 + p])
          return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic int read_total();
    int total = 0;
    for (int a = 0; a < WORDS; a++)
      total += read_count[a];
    return total;
  endfunction
