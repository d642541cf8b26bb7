// Record reader on the core clock

module mpla_chan_reader (
  input              clk,
  input              rst_n,
  output             core_link,
  input              ch_link,
  output reg         command_toggle,
  output reg [2:0]   command_phase,
  output reg         command_all,
  input              taken_toggle,
  input              refused_toggle,
  output reg [4:0]   read_pointer,
  input      [4:0]   write_pointer,
  input      [751:0] fifo_words,
  output reg         rd_up,
  input              rd_cmd_valid,
  input      [2:0]   rd_cmd_phase,
  input              rd_cmd_all,
  output reg         rd_cmd_done,
  output reg         rd_cmd_refused,
  output reg         rd_rec_valid,
  input              rd_rec_ready,
  output reg [23:0]  rd_rec_sum,
  output reg [11:0]  rd_rec_count,
  output reg [6:0]   rd_rec_bin,
  output reg [2:0]   rd_rec_phase,
  output reg         rd_rec_last
);

  localparam FIFO_DEPTH = 16;
  localparam RECORD_WIDTH = 47;

  reg [3:0] release_delay;
  reg       command_open;
  reg       taken_seen;
  reg       refused_seen;
  reg [4:0] read_count;

  wire        ch_link_sync;
  wire [1:0]  answer_sync;
  wire [4:0]  write_pointer_sync;
  wire        link_up;
  wire        command_issue;
  wire        taken_new;
  wire        refused_new;
  wire        fifo_empty;
  wire        pop;
  wire [4:0]  read_next;
  wire [4:0]  read_next_gray;
  wire [46:0] head_word;
  wire [46:0] fifo_entry [0:FIFO_DEPTH-1];

  genvar index;

  // Convert a binary pointer to Gray
  function [4:0] to_gray;
    input [4:0] value;
    begin
      to_gray = value ^ {1'b0, value[4:1]};
    end
  endfunction

  // Synchronize the channel half
  mpla_sync #(.WIDTH(1), .STAGES(2)) u_ch_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ch_link),
    .q     (ch_link_sync)
  );

  // The answer toggles pass two stages more than the link flag, so that a
  // toggle that the channel's reset clears arrives after the link has fallen.
  mpla_sync #(.WIDTH(2), .STAGES(4)) u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({refused_toggle, taken_toggle}),
    .q     (answer_sync)
  );

  mpla_sync #(.WIDTH(5), .STAGES(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer),
    .q     (write_pointer_sync)
  );

  // Hold the link low for four cycles after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_delay <= 4'd0;
    else
      release_delay <= {release_delay[2:0], 1'b1};
  end

  assign core_link = release_delay[3];

  // Come up once both halves are up.
  // The channel half raises its link only after it has seen this half up and
  // has cleared itself, so the pointer and toggles seen here are already clear.
  // The state below is cleared on the edge at which rd_up falls.
  assign link_up = core_link & ch_link_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_up <= 1'b0;
    else
      rd_up <= link_up;
  end

  // Pass one command at a time by toggle
  assign command_issue = rd_up & rd_cmd_valid & ~command_open & ~rd_cmd_done;
  assign taken_new = answer_sync[0] ^ taken_seen;
  assign refused_new = answer_sync[1] ^ refused_seen;

  // The channel half takes the command fields when the command toggle reaches
  // it, which can be after rst_n has fallen, so the fields have no reset.
  always @(posedge clk) begin
    if (link_up & command_issue) begin
      command_phase <= rd_cmd_phase;
      command_all <= rd_cmd_all;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_toggle <= 1'b0;
      command_open <= 1'b0;
      taken_seen <= 1'b0;
      refused_seen <= 1'b0;
      rd_cmd_done <= 1'b0;
      rd_cmd_refused <= 1'b0;
    end else if (!link_up) begin
      command_toggle <= 1'b0;
      command_open <= 1'b0;
      taken_seen <= 1'b0;
      refused_seen <= 1'b0;
      rd_cmd_done <= 1'b0;
      rd_cmd_refused <= 1'b0;
    end else begin
      taken_seen <= answer_sync[0];
      refused_seen <= answer_sync[1];
      rd_cmd_done <= taken_new | refused_new;
      rd_cmd_refused <= refused_new;
      if (command_issue) begin
        command_toggle <= ~command_toggle;
        command_open <= 1'b1;
      end else if (taken_new | refused_new) begin
        command_open <= 1'b0;
      end
    end
  end

  // Pick the head of the FIFO
  generate
    for (index = 0; index < FIFO_DEPTH; index = index + 1) begin : entries
      assign fifo_entry[index] = fifo_words[index*RECORD_WIDTH +: RECORD_WIDTH];
    end
  endgenerate

  assign head_word = fifo_entry[read_count[3:0]];

  // Move records into the output register
  assign fifo_empty = read_pointer == write_pointer_sync;
  assign pop = rd_up & ~fifo_empty & (~rd_rec_valid | rd_rec_ready);
  assign read_next = read_count + 5'd1;
  assign read_next_gray = to_gray(read_next);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 5'd0;
      read_pointer <= 5'd0;
      rd_rec_valid <= 1'b0;
      rd_rec_sum <= 24'd0;
      rd_rec_count <= 12'd0;
      rd_rec_bin <= 7'd0;
      rd_rec_phase <= 3'd0;
      rd_rec_last <= 1'b0;
    end else if (!link_up) begin
      read_count <= 5'd0;
      read_pointer <= 5'd0;
      rd_rec_valid <= 1'b0;
    end else if (pop) begin
      read_count <= read_next;
      read_pointer <= read_next_gray;
      rd_rec_valid <= 1'b1;
      rd_rec_sum <= head_word[46:23];
      rd_rec_count <= head_word[22:11];
      rd_rec_bin <= head_word[10:4];
      rd_rec_phase <= head_word[3:1];
      rd_rec_last <= head_word[0];
    end else if (rd_rec_ready) begin
      rd_rec_valid <= 1'b0;
    end
  end

endmodule
