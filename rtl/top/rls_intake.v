// Record intake of the solver

module rls_intake (
  input          clk,
  input          rst_n,
  input          start,
  input          flush,
  input          rec_valid,
  output         rec_ready,
  input  [23:0]  rec_sum,
  input  [11:0]  rec_count,
  input  [6:0]   rec_bin,
  input          rec_last,
  output         taken,
  input          write_grant,
  output         write_request,
  output [6:0]   write_bin,
  output [31:0]  write_average,
  output [126:0] bin_filled,
  output [6:0]   bins_done
);

  localparam [1:0] S_IDLE = 2'd0;
  localparam [1:0] S_TAKE = 2'd1;
  localparam [1:0] S_DIVIDE = 2'd2;
  localparam [1:0] S_WRITE = 2'd3;

  reg [1:0]   state;
  reg [6:0]   bin_q;
  reg         last_q;
  reg [126:0] filled;
  reg [6:0]   done_count;

  wire        divide_finishing;
  wire        empty_record;
  wire        written;

  assign rec_ready = (state == S_TAKE);
  assign taken = rec_valid && rec_ready;
  assign empty_record = (rec_count == 12'd0);
  assign written = (state == S_WRITE) && write_grant;

  // Sequence records
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else if (flush) begin
      state <= S_IDLE;
    end else if (start) begin
      state <= S_TAKE;
    end else begin
      case (state)
        S_TAKE: begin
          if (taken && !empty_record) begin
            state <= S_DIVIDE;
          end else if (taken && rec_last) begin
            state <= S_IDLE;
          end
        end
        S_DIVIDE: begin
          if (divide_finishing) begin
            state <= S_WRITE;
          end
        end
        S_WRITE: begin
          if (written && last_q) begin
            state <= S_IDLE;
          end else if (written) begin
            state <= S_TAKE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Hold the record's place
  always @(posedge clk) begin
    if (taken) begin
      bin_q <= rec_bin;
      last_q <= rec_last;
    end
  end

  // Mark filled bins
  always @(posedge clk) begin
    if (start) begin
      filled <= 127'd0;
    end else if (written) begin
      filled[bin_q] <= 1'b1;
    end
  end

  // Count finished bins. A short record set counts as complete at its last record, so the bins
  // after it stay empty.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= 7'd0;
    end else if (start) begin
      done_count <= 7'd0;
    end else if (taken && empty_record && rec_last) begin
      done_count <= 7'd127;
    end else if (taken && empty_record) begin
      done_count <= rec_bin + 7'd1;
    end else if (written && last_q) begin
      done_count <= 7'd127;
    end else if (written) begin
      done_count <= bin_q + 7'd1;
    end
  end

  rls_average u_average (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (taken && !empty_record),
    .sum       (rec_sum),
    .count     (rec_count),
    .finishing (divide_finishing),
    .average   (write_average)
  );

  assign write_request = (state == S_WRITE);
  assign write_bin = bin_q;
  assign bin_filled = filled;
  assign bins_done = done_count;

endmodule
