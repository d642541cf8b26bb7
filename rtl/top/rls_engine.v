// Recursive least-squares engine

module rls_engine #(
  parameter NUM_MULT = 2
) (
  input          clk,
  input          rst_n,
  input          start,
  input          flush,
  input  [126:0] bin_filled,
  input  [6:0]   bins_done,
  output         scratch_read,
  output [6:0]   scratch_bin,
  input  [31:0]  scratch_data,
  input  [3:0]   coef_index,
  output [31:0]  coef_word,
  output         done
);

  // Cycles to issue nine gain or coefficient products
  localparam integer GROUP = (9 + NUM_MULT - 1) / NUM_MULT;
  localparam [31:0] GROUP_WIDE = GROUP;
  localparam [3:0] GROUP_LAST = GROUP_WIDE[3:0] - 4'd1;

  localparam [3:0] S_IDLE = 4'd0;
  localparam [3:0] S_FIRST = 4'd1;
  localparam [3:0] S_SUM = 4'd2;
  localparam [3:0] S_LIMIT = 4'd3;
  localparam [3:0] S_DIVIDE = 4'd4;
  localparam [3:0] S_GAIN = 4'd5;
  localparam [3:0] S_UPDATE = 4'd6;
  localparam [3:0] S_DRAIN = 4'd7;
  localparam [3:0] S_COEF = 4'd8;
  localparam [3:0] S_COEF_DRAIN = 4'd9;
  localparam [3:0] S_DONE = 4'd10;

  localparam [1:0] OP_GAIN = 2'd1;
  localparam [1:0] OP_COEF = 2'd2;
  localparam [1:0] OP_COV = 2'd3;

  // Prologue steps of the error unit, counted from the first cycle of S_SUM
  localparam [4:0] READ_STEP = GROUP_WIDE[4:0] + 5'd2;
  localparam [4:0] LOAD_STEP = GROUP_WIDE[4:0] + 5'd3;
  localparam [4:0] ERROR_FIRST = GROUP_WIDE[4:0] + 5'd4;
  localparam [4:0] ERROR_LAST = GROUP_WIDE[4:0] + 5'd12;

  localparam [31:0] P_DIAGONAL = 32'h04000000;

  // Sequencer
  reg [3:0]  state;
  reg [3:0]  count;
  reg [3:0]  diagonal;
  reg [4:0]  prologue;
  reg        has_previous;
  reg [8:0]  gain_ready;
  reg [6:0]  current_bin;
  reg [7:0]  current_regressor;

  // Solver state
  reg [31:0] p_word [0:44];
  reg [31:0] w_word [0:8];
  reg [31:0] k_word [0:8];
  reg [31:0] px_word [0:8];
  reg [35:0] px_sum [0:8];
  reg [33:0] group_sum [0:2];
  reg [31:0] average;
  reg [31:0] error;

  // Product tags, one per multiplier stage
  reg [4:1]  tag_valid;
  reg [1:0]  tag_type [1:4];
  reg [3:0]  tag_count [1:4];
  reg [3:0]  tag_diagonal [1:4];

  // Scanner and divider
  wire        next_found;
  wire        next_exhausted;
  wire [6:0]  next_bin;
  wire [7:0]  next_regressor;
  wire        consume;
  wire        divide_finishing;
  wire [23:0] reciprocal;
  reg  [30:0] limited_sum;
  reg  [35:0] total_sum;

  // Issue
  reg         issue_valid;
  reg  [1:0]  issue_type;
  reg  [3:0]  issue_count;
  reg  [3:0]  issue_diagonal;
  wire        update_ready;
  reg         last_of_diagonal;
  reg  [3:0]  top_row;

  // Lanes
  wire [32*NUM_MULT-1:0] product_bus;
  wire [32*NUM_MULT-1:0] result_bus;
  wire [32*NUM_MULT-1:0] updated_bus;

  // Accumulate and limit
  wire [8:0]  next_x;
  wire [8:0]  current_x;
  reg  [31:0] px_limited [0:8];
  reg  [8:0]  row_hit_next;
  reg  [8:0]  row_hit;
  reg  [9*NUM_MULT-1:0] col_hit_next;
  reg  [9*NUM_MULT-1:0] col_hit;
  reg  [31:0] row_term [0:8];
  reg  [31:0] col_term [0:8];
  reg  [31:0] error_term;
  reg  [31:0] selected_word;
  reg  [8:0]  error_pick;
  reg         error_used;

  assign next_x = {1'b1, next_regressor};
  assign current_x = {1'b1, current_regressor};

  rls_scanner u_scanner (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .bin_filled  (bin_filled),
    .bins_done   (bins_done),
    .consume     (consume),
    .found       (next_found),
    .exhausted   (next_exhausted),
    .bin         (next_bin),
    .regressor   (next_regressor)
  );

  // Take the next observation after the first search or after a drain
  assign consume = ((state == S_FIRST) && next_found) || ((state == S_DRAIN) && (count == 4'd4));

  // Find the last issue cycle of a diagonal and the highest row of this cycle, whose gain must
  // be written back before the cycle issues
  always @(*) begin : update_limits
    integer top_wide;
    last_of_diagonal = ({28'd0, count} == (8 - {28'd0, diagonal}) / NUM_MULT);
    top_wide = {28'd0, count} * NUM_MULT + NUM_MULT - 1;
    if (top_wide > 8 - {28'd0, diagonal}) begin
      top_wide = 8 - {28'd0, diagonal};
    end
    top_row = top_wide[3:0];
  end

  assign update_ready = (next_found || next_exhausted) && gain_ready[top_row];

  // Sequence one observation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      count <= 4'd0;
      diagonal <= 4'd0;
      has_previous <= 1'b0;
    end else if (flush) begin
      state <= S_IDLE;
    end else if (start) begin
      state <= S_FIRST;
      has_previous <= 1'b0;
    end else begin
      case (state)
        S_FIRST: begin
          if (next_found) begin
            state <= S_SUM;
          end else if (next_exhausted) begin
            state <= S_DONE;
          end
        end
        S_SUM: begin
          state <= S_LIMIT;
        end
        S_LIMIT: begin
          state <= S_DIVIDE;
        end
        S_DIVIDE: begin
          if (divide_finishing) begin
            state <= S_GAIN;
            count <= 4'd0;
          end
        end
        S_GAIN: begin
          if (count == GROUP_LAST) begin
            state <= S_UPDATE;
            count <= 4'd0;
            diagonal <= 4'd0;
          end else begin
            count <= count + 4'd1;
          end
        end
        S_UPDATE: begin
          if (update_ready && last_of_diagonal && (diagonal == 4'd8) && next_exhausted) begin
            state <= S_COEF;
            count <= 4'd0;
          end else if (update_ready && last_of_diagonal && (diagonal == 4'd8)) begin
            state <= S_DRAIN;
            count <= 4'd0;
          end else if (update_ready && last_of_diagonal) begin
            count <= 4'd0;
            diagonal <= diagonal + 4'd1;
          end else if (update_ready) begin
            count <= count + 4'd1;
          end
        end
        S_DRAIN: begin
          if (count == 4'd4) begin
            state <= S_SUM;
            has_previous <= 1'b1;
          end else begin
            count <= count + 4'd1;
          end
        end
        S_COEF: begin
          if (count == GROUP_LAST) begin
            state <= S_COEF_DRAIN;
            count <= 4'd0;
          end else begin
            count <= count + 4'd1;
          end
        end
        S_COEF_DRAIN: begin
          if (count == 4'd3) begin
            state <= S_DONE;
          end else begin
            count <= count + 4'd1;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // Count prologue cycles. Parking at 31 keeps the error unit quiet between observations.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue <= 5'd31;
    end else if (flush || start) begin
      prologue <= 5'd31;
    end else if (consume) begin
      prologue <= 5'd0;
    end else if (prologue != 5'd31) begin
      prologue <= prologue + 5'd1;
    end
  end

  // Hold the current observation
  always @(posedge clk) begin
    if (consume) begin
      current_bin <= next_bin;
      current_regressor <= next_regressor;
    end
  end

  // Select the products to issue. The coefficient products of an observation wait for the divide
  // of the next one, where the lanes are idle. P words go out one diagonal at a time, so that the
  // words of a cycle lie in distinct rows and distinct columns and every row sum of the next
  // observation takes at most two of them.
  always @(*) begin
    issue_valid = 1'b0;
    issue_type = OP_COEF;
    issue_count = count;
    issue_diagonal = 4'd0;
    if (has_previous && (prologue < GROUP_WIDE[4:0])) begin
      issue_valid = 1'b1;
      issue_count = prologue[3:0];
    end
    if (state == S_COEF) begin
      issue_valid = 1'b1;
    end
    if (state == S_GAIN) begin
      issue_valid = 1'b1;
      issue_type = OP_GAIN;
    end
    if ((state == S_UPDATE) && update_ready) begin
      issue_valid = 1'b1;
      issue_type = OP_COV;
      issue_diagonal = diagonal;
    end
  end

  // Limit the 36-bit sums of P times x to 32 bits
  always @(*) begin : limit_px
    integer m;
    for (m = 0; m < 9; m = m + 1) begin
      if (!px_sum[m][35] && (px_sum[m][34:31] != 4'h0)) begin
        px_limited[m] = 32'h7fffffff;
      end else if (px_sum[m][35] && (px_sum[m][34:31] != 4'hf)) begin
        px_limited[m] = 32'h80000000;
      end else begin
        px_limited[m] = px_sum[m][31:0];
      end
    end
  end

  // Sum x'Px in three groups
  always @(posedge clk) begin : group_sums
    integer m;
    if (state == S_SUM) begin
      for (m = 0; m < 3; m = m + 1) begin
        group_sum[m] <= (current_x[3 * m] ? {{2{px_limited[3 * m][31]}}, px_limited[3 * m]} : 34'd0)
                      + (current_x[3 * m + 1] ? {{2{px_limited[3 * m + 1][31]}}, px_limited[3 * m + 1]} : 34'd0)
                      + (current_x[3 * m + 2] ? {{2{px_limited[3 * m + 2][31]}}, px_limited[3 * m + 2]} : 34'd0);
      end
    end
  end

  // Form D and limit it to 1 << 22 .. (1 << 31) - 1
  always @(*) begin
    total_sum = 36'h000400000 + {{2{group_sum[0][33]}}, group_sum[0]} + {{2{group_sum[1][33]}}, group_sum[1]} + {{2{group_sum[2][33]}}, group_sum[2]};
    if (total_sum[35] || (total_sum[34:22] == 13'd0)) begin
      limited_sum = 31'h00400000;
    end else if (total_sum[34:31] != 4'h0) begin
      limited_sum = 31'h7fffffff;
    end else begin
      limited_sum = total_sum[30:0];
    end
  end

  rls_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (state == S_LIMIT),
    .divisor   (limited_sum),
    .finishing (divide_finishing),
    .quotient  (reciprocal)
  );

  // Keep P times x as operands
  always @(posedge clk) begin : keep_px
    integer m;
    if (state == S_SUM) begin
      for (m = 0; m < 9; m = m + 1) begin
        px_word[m] <= px_limited[m];
      end
    end
  end

  // Route operands to each lane, run its multiplier and update its word
  genvar g;
  generate
    for (g = 0; g < NUM_MULT; g = g + 1) begin : g_lane
      reg  [31:0] operand_a;
      reg  [31:0] operand_b;
      reg         operand_valid;
      wire [31:0] lane_product;
      reg  [31:0] base_next;
      reg  [31:0] base;
      reg  [31:0] result;
      reg  [31:0] updated;

      // Row i = count * NUM_MULT + g and column i + d of this lane's product
      always @(*) begin : lane_operands
        integer row;
        integer col;
        row = {28'd0, issue_count} * NUM_MULT + g;
        col = row + {28'd0, issue_diagonal};
        operand_valid = issue_valid && (col <= 8);
        operand_a = 32'd0;
        operand_b = 32'd0;
        if (row <= 8) begin
          operand_a = (issue_type == OP_GAIN) ? px_word[row] : k_word[row];
        end
        if (issue_type == OP_GAIN) begin
          operand_b = {8'd0, reciprocal};
        end else if (issue_type == OP_COEF) begin
          operand_b = error;
        end else if (col <= 8) begin
          operand_b = px_word[col];
        end
      end

      rls_multiplier u_multiplier (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (operand_valid),
        .a        (operand_a),
        .b        (operand_b),
        .product  (lane_product)
      );

      // Read the word that this lane's product updates, a stage ahead of the product. The word
      // cannot change in between, since every word takes one update per observation. At most
      // one word matches, so the words are ORed rather than chained through a priority mux.
      always @(*) begin : lane_read
        integer m;
        integer n;
        integer count_value;
        integer diagonal_value;
        count_value = {28'd0, tag_count[3]};
        diagonal_value = {28'd0, tag_diagonal[3]};
        base_next = 32'd0;
        for (m = g; m < 9; m = m + NUM_MULT) begin
          if (count_value == m / NUM_MULT) begin
            if (tag_type[3] == OP_COEF) begin
              base_next = base_next | w_word[m];
            end
            for (n = m; n < 9; n = n + 1) begin
              if ((tag_type[3] == OP_COV) && (diagonal_value == n - m)) begin
                base_next = base_next | p_word[m * 9 - (m * (m - 1)) / 2 + (n - m)];
              end
            end
          end
        end
      end

      always @(posedge clk) begin
        if (tag_valid[3]) begin
          base <= base_next;
        end
      end

      // Add the coefficient product, subtract the P product
      always @(*) begin
        if (tag_type[4] == OP_COEF) begin
          result = base + lane_product;
        end else begin
          result = base - lane_product;
        end
      end

      // Keep updated P words for the accumulate stage
      always @(posedge clk) begin
        if (tag_valid[4] && (tag_type[4] == OP_COV)) begin
          updated <= result;
        end
      end

      assign product_bus[32 * g +: 32] = lane_product;
      assign result_bus[32 * g +: 32] = result;
      assign updated_bus[32 * g +: 32] = updated;
    end
  endgenerate

  // Advance the product tags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else if (flush) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[3:1], issue_valid};
    end
  end

  always @(posedge clk) begin : tag_shift
    integer m;
    if (issue_valid) begin
      tag_type[1] <= issue_type;
      tag_count[1] <= issue_count;
      tag_diagonal[1] <= issue_diagonal;
    end
    for (m = 2; m <= 4; m = m + 1) begin
      if (tag_valid[m - 1]) begin
        tag_type[m] <= tag_type[m - 1];
        tag_count[m] <= tag_count[m - 1];
        tag_diagonal[m] <= tag_diagonal[m - 1];
      end
    end
  end

  // Write back gains, coefficients and P words
  always @(posedge clk) begin : write_back
    integer m;
    integer n;
    integer lane;
    integer count_value;
    integer diagonal_value;
    count_value = {28'd0, tag_count[4]};
    diagonal_value = {28'd0, tag_diagonal[4]};
    if (start) begin
      for (m = 0; m < 9; m = m + 1) begin
        w_word[m] <= 32'd0;
        for (n = m; n < 9; n = n + 1) begin
          p_word[m * 9 - (m * (m - 1)) / 2 + (n - m)] <= (m == n) ? P_DIAGONAL : 32'd0;
        end
      end
    end else if (tag_valid[4]) begin
      for (m = 0; m < 9; m = m + 1) begin
        lane = m % NUM_MULT;
        if (count_value == m / NUM_MULT) begin
          if (tag_type[4] == OP_GAIN) begin
            k_word[m] <= product_bus[32 * lane +: 32];
          end
          if (tag_type[4] == OP_COEF) begin
            w_word[m] <= result_bus[32 * lane +: 32];
          end
          for (n = m; n < 9; n = n + 1) begin
            if ((tag_type[4] == OP_COV) && (diagonal_value == n - m)) begin
              p_word[m * 9 - (m * (m - 1)) / 2 + (n - m)] <= result_bus[32 * lane +: 32];
            end
          end
        end
      end
    end
  end

  // Mark gains that are written back
  always @(posedge clk) begin : gain_marks
    integer m;
    integer count_value;
    count_value = {28'd0, tag_count[4]};
    if (state == S_DIVIDE) begin
      gain_ready <= 9'd0;
    end else if (tag_valid[4] && (tag_type[4] == OP_GAIN)) begin
      for (m = 0; m < 9; m = m + 1) begin
        if (count_value == m / NUM_MULT) begin
          gain_ready[m] <= 1'b1;
        end
      end
    end
  end

  // Find the row sums of the next observation that each updated P word adds to, one cycle ahead
  // of the sums. Word P[i][j] adds to row sum i when x'[j] is set and, off the diagonal, to row
  // sum j when x'[i] is set.
  always @(*) begin : route_hits
    integer m;
    integer lane;
    integer count_value;
    integer diagonal_value;
    count_value = {28'd0, tag_count[4]};
    diagonal_value = {28'd0, tag_diagonal[4]};
    row_hit_next = 9'd0;
    col_hit_next = {9*NUM_MULT{1'b0}};
    if (tag_valid[4] && (tag_type[4] == OP_COV)) begin
      for (m = 0; m < 9; m = m + 1) begin
        if ((count_value == m / NUM_MULT) && (m + diagonal_value <= 8)) begin
          row_hit_next[m] = next_x[m + diagonal_value];
        end
        for (lane = 0; lane < NUM_MULT; lane = lane + 1) begin
          if ((diagonal_value != 0) && (m - diagonal_value == count_value * NUM_MULT + lane)) begin
            col_hit_next[m * NUM_MULT + lane] = next_x[m - diagonal_value];
          end
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_hit <= 9'd0;
      col_hit <= {9*NUM_MULT{1'b0}};
    end else begin
      row_hit <= row_hit_next;
      col_hit <= col_hit_next;
    end
  end

  // Select the terms of each row sum
  always @(*) begin : route_terms
    integer m;
    integer lane;
    for (m = 0; m < 9; m = m + 1) begin
      row_term[m] = row_hit[m] ? updated_bus[32 * (m % NUM_MULT) +: 32] : 32'd0;
      col_term[m] = 32'd0;
      for (lane = 0; lane < NUM_MULT; lane = lane + 1) begin
        if (col_hit[m * NUM_MULT + lane]) begin
          col_term[m] = col_term[m] | updated_bus[32 * lane +: 32];
        end
      end
    end
  end

  // Accumulate P times x of the next observation, starting from P = 16 I at the first one
  always @(posedge clk) begin : accumulate
    integer m;
    for (m = 0; m < 9; m = m + 1) begin
      if ((state == S_FIRST) && next_found) begin
        px_sum[m] <= next_x[m] ? {4'd0, P_DIAGONAL} : 36'd0;
      end else if (state == S_SUM) begin
        px_sum[m] <= 36'd0;
      end else if (row_hit[m] || (col_hit[m * NUM_MULT +: NUM_MULT] != {NUM_MULT{1'b0}})) begin
        px_sum[m] <= px_sum[m] + {{4{row_term[m][31]}}, row_term[m]} + {{4{col_term[m][31]}}, col_term[m]};
      end
    end
  end

  // Read the observation and form e = y - sum of w over the set regressor bits
  assign scratch_read = (prologue == READ_STEP);
  assign scratch_bin = current_bin;

  // Decode the next error step a cycle ahead, together with its regressor bit
  always @(posedge clk) begin : error_steps
    integer m;
    for (m = 0; m < 9; m = m + 1) begin
      error_pick[m] <= ({27'd0, prologue} + 1 == {27'd0, ERROR_FIRST} + m);
    end
    error_used <= 1'b0;
    for (m = 0; m < 9; m = m + 1) begin
      if ({27'd0, prologue} + 1 == {27'd0, ERROR_FIRST} + m) begin
        error_used <= current_x[m];
      end
    end
  end

  // Share one coefficient read between the error unit and, once done, the table and the packet
  always @(*) begin : coefficient_read
    integer m;
    selected_word = 32'd0;
    for (m = 0; m < 9; m = m + 1) begin
      if ((state == S_DONE) ? ({28'd0, coef_index} == m) : error_pick[m]) begin
        selected_word = selected_word | w_word[m];
      end
    end
    error_term = error_used ? selected_word : 32'd0;
  end

  always @(posedge clk) begin
    if (prologue == LOAD_STEP) begin
      average <= scratch_data;
    end
  end

  always @(posedge clk) begin
    if (prologue == ERROR_FIRST) begin
      error <= average - error_term;
    end else if ((prologue > ERROR_FIRST) && (prologue <= ERROR_LAST)) begin
      error <= error - error_term;
    end
  end

  assign coef_word = selected_word;
  assign done = (state == S_DONE);

endmodule
