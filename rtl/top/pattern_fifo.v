// Pattern FIFO from pclk to core_clk

module pattern_fifo (
  input         pclk,
  input         prst_n,
  input         push,
  input  [31:0] push_data,
  output        write_up,
  output [4:0]  write_words,
  input         core_clk,
  input         core_rst_n,
  input         pop,
  input         hold,
  output        read_up,
  output [4:0]  read_words,
  output [31:0] read_data
);

  // write side
  wire        write_flag;
  wire        write_ack;
  wire        write_linked;
  wire        read_down_unused;
  reg  [4:0]  write_bin_q;
  reg  [4:0]  write_gray_q;
  wire [4:0]  write_next;
  wire [4:0]  read_gray_seen;
  wire [4:0]  read_bin_seen;
  wire [4:0]  write_count;
  wire        write_accept;
  reg  [31:0] storage_q [0:15];

  // read side
  wire        read_flag;
  wire        read_ack;
  wire        read_linked;
  wire        write_down_unused;
  reg  [4:0]  read_bin_q;
  reg  [4:0]  read_gray_q;
  wire [4:0]  read_next;
  wire [4:0]  write_gray_seen;
  wire [4:0]  write_bin_seen;
  wire [4:0]  read_count;

  // track the read side
  crossing_link u_write_link (
    .clk       (pclk),
    .rst_n     (prst_n),
    .quiet     (1'b1),
    .peer_flag (read_flag),
    .peer_ack  (read_ack),
    .flag      (write_flag),
    .ack       (write_ack),
    .up        (write_linked),
    .peer_down (read_down_unused)
  );

  // bring the read pointer over
  mpla_sync #(
    .WIDTH  (5),
    .STAGES (4)
  ) u_read_pointer_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  assign read_bin_seen[4] = read_gray_seen[4];
  assign read_bin_seen[3] = read_bin_seen[4] ^ read_gray_seen[3];
  assign read_bin_seen[2] = read_bin_seen[3] ^ read_gray_seen[2];
  assign read_bin_seen[1] = read_bin_seen[2] ^ read_gray_seen[1];
  assign read_bin_seen[0] = read_bin_seen[1] ^ read_gray_seen[0];

  // write a word while linked and not full
  assign write_count = write_bin_q - read_bin_seen;
  assign write_accept = push && write_linked && !write_count[4];
  assign write_next = write_bin_q + 5'd1;

  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      write_bin_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else if (!write_linked) begin
      write_bin_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else if (write_accept) begin
      write_bin_q <= write_next;
      write_gray_q <= write_next ^ {1'b0, write_next[4:1]};
    end
  end

  always @(posedge pclk) begin
    if (write_accept) begin
      storage_q[write_bin_q[3:0]] <= push_data;
    end
  end

  assign write_up = write_linked;
  assign write_words = write_linked ? write_count : 5'd0;

  // track the write side
  // A running prediction holds the read side, which then keeps its pointer
  // and withholds its acknowledge until the last word has been taken.
  crossing_link u_read_link (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .quiet     (!hold),
    .peer_flag (write_flag),
    .peer_ack  (write_ack),
    .flag      (read_flag),
    .ack       (read_ack),
    .up        (read_linked),
    .peer_down (write_down_unused)
  );

  // bring the write pointer over
  mpla_sync #(
    .WIDTH  (5),
    .STAGES (4)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  assign write_bin_seen[4] = write_gray_seen[4];
  assign write_bin_seen[3] = write_bin_seen[4] ^ write_gray_seen[3];
  assign write_bin_seen[2] = write_bin_seen[3] ^ write_gray_seen[2];
  assign write_bin_seen[1] = write_bin_seen[2] ^ write_gray_seen[1];
  assign write_bin_seen[0] = write_bin_seen[1] ^ write_gray_seen[0];

  // advance the read pointer
  assign read_count = write_bin_seen - read_bin_q;
  assign read_next = read_bin_q + 5'd1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else if (!read_linked && !hold) begin
      read_bin_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else if (pop) begin
      read_bin_q <= read_next;
      read_gray_q <= read_next ^ {1'b0, read_next[4:1]};
    end
  end

  assign read_up = read_linked;
  assign read_words = read_linked ? read_count : 5'd0;
  assign read_data = storage_q[read_bin_q[3:0]];

endmodule
