// Channel control and record writer

module mpla_chan_control (
  input              clk,
  input              rst_n,
  input              run,
  input              clear,
  output reg         idle,
  output reg         busy,
  output reg         sts_sat,
  output reg         run_active,
  input              timebase_busy,
  input      [3:0]   lane_accumulate_busy,
  input      [3:0]   lane_read_busy,
  input      [3:0]   lane_saturated,
  output reg         service_read,
  output reg         service_write,
  output reg         service_last,
  output reg [9:0]   service_addr,
  input              record_valid,
  input              record_last,
  input      [9:0]   record_addr,
  input      [23:0]  record_sum,
  input      [11:0]  record_count,
  output reg         ch_link,
  input              core_link,
  input              command_toggle,
  input      [2:0]   command_phase,
  input              command_all,
  output reg         taken_toggle,
  output reg         refused_toggle,
  output reg [4:0]   write_pointer,
  input      [4:0]   read_pointer,
  output reg [751:0] fifo_words
);

  localparam FIFO_DEPTH = 16;
  localparam RECORD_WIDTH = 47;

  reg [3:0] release_delay;
  reg       run_seen;
  reg       clear_pending;
  reg       clear_active;
  reg [8:0] clear_count;
  reg       command_seen;
  reg       issuing;
  reg [6:0] issue_bin;
  reg [2:0] issue_phase;
  reg [2:0] final_phase;
  reg [4:0] issue_count;
  reg [4:0] write_count;
  reg [4:0] read_count;

  wire        core_link_sync;
  wire        command_toggle_sync;
  wire [4:0]  read_pointer_sync;
  wire        link_clean;
  wire        drained;
  wire        readout_busy;
  wire        fifo_filled;
  wire        clear_start;
  wire        readout_allowed;
  wire        command_new;
  wire        accept;
  wire        refuse;
  wire        credit;
  wire        issue;
  wire        issue_final;
  wire        record_write;
  wire [4:0]  write_next;
  wire [4:0]  write_next_gray;
  wire [4:0]  read_pointer_binary;
  wire [46:0] record_word;

  integer entry;

  // Convert between binary and Gray pointers
  function [4:0] to_gray;
    input [4:0] value;
    begin
      to_gray = value ^ {1'b0, value[4:1]};
    end
  endfunction

  function [4:0] from_gray;
    input [4:0] value;
    begin
      from_gray[4] = value[4];
      from_gray[3] = value[3] ^ value[4];
      from_gray[2] = value[2] ^ value[3] ^ value[4];
      from_gray[1] = value[1] ^ value[2] ^ value[3] ^ value[4];
      from_gray[0] = value[0] ^ value[1] ^ value[2] ^ value[3] ^ value[4];
    end
  endfunction

  // Synchronize the core half
  mpla_sync #(.WIDTH(1), .STAGES(2)) u_core_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_link),
    .q     (core_link_sync)
  );

  // The command toggle passes one stage more than the link flag, and a command
  // counts only while that flag is seen up, so that a toggle that the core
  // half's reset clears is never taken for a command.
  mpla_sync #(.WIDTH(1), .STAGES(3)) u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_toggle),
    .q     (command_toggle_sync)
  );

  mpla_sync #(.WIDTH(5), .STAGES(4)) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer),
    .q     (read_pointer_sync)
  );

  // Raise the link four cycles after reset, once the core half is up.
  // It also waits until the core half shows its cleared pointer and toggle and
  // no read of an aborted readout is left, so no stale state is taken for new.
  assign link_clean = (read_pointer_sync == 5'd0) & ~command_toggle_sync & ~service_read & ~(|lane_read_busy);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_delay <= 4'd0;
      ch_link <= 1'b0;
    end else begin
      release_delay <= {release_delay[2:0], 1'b1};
      ch_link <= release_delay[3] & core_link_sync & (ch_link | link_clean);
    end
  end

  // Judge the channel state
  assign drained = ~run_active & ~timebase_busy & ~(|lane_accumulate_busy) & ~service_write;
  assign readout_busy = issuing | (issue_count != write_count);
  assign fifo_filled = ch_link & (write_pointer != read_pointer_sync);
  assign readout_allowed = ~run_seen & ~clear_pending & ~clear_active & drained;
  assign clear_start = clear_pending & ~clear_active & drained & ~readout_busy & ~fifo_filled;

  // Answer a new readout command.
  // A command seen in the cycle in which run or clear first arrives is taken,
  // and the run or clear waits until the records have left.
  assign command_new = ch_link & core_link_sync & (command_toggle_sync != command_seen);
  assign accept = command_new & readout_allowed & ~readout_busy;
  assign refuse = command_new & ~accept;

  // Apply run and clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      run_active <= 1'b0;
      clear_pending <= 1'b0;
      clear_active <= 1'b0;
      clear_count <= 9'd0;
    end else begin
      run_seen <= run;
      run_active <= run & ~(readout_busy | fifo_filled | accept | clear_pending | clear_active);
      clear_pending <= clear | (clear_pending & ~clear_start);
      if (clear_start)
        clear_active <= 1'b1;
      else if (clear_count == 9'd511)
        clear_active <= 1'b0;
      if (clear_active)
        clear_count <= clear_count + 9'd1;
    end
  end

  // Issue reads while the FIFO has room for their records
  assign credit = ~((issue_count[4] ^ read_count[4]) & (issue_count[3:0] == read_count[3:0]));
  assign issue = ch_link & issuing & credit;
  assign issue_final = (issue_bin == 7'd126) & (issue_phase == final_phase);

  // Write merged records
  assign record_write = ch_link & record_valid;
  assign write_next = write_count + 5'd1;
  assign write_next_gray = to_gray(write_next);
  assign read_pointer_binary = from_gray(read_pointer_sync);
  assign record_word = {record_sum, record_count, record_addr, record_last};

  // Run the readout half of the crossing; clear it while the link is down
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      taken_toggle <= 1'b0;
      refused_toggle <= 1'b0;
      issuing <= 1'b0;
      issue_bin <= 7'd0;
      issue_phase <= 3'd0;
      final_phase <= 3'd0;
      issue_count <= 5'd0;
      write_count <= 5'd0;
      write_pointer <= 5'd0;
      read_count <= 5'd0;
    end else begin
      read_count <= read_pointer_binary;
      if (!ch_link) begin
        command_seen <= 1'b0;
        taken_toggle <= 1'b0;
        refused_toggle <= 1'b0;
        issuing <= 1'b0;
        issue_count <= 5'd0;
        write_count <= 5'd0;
        write_pointer <= 5'd0;
      end else begin
        command_seen <= command_toggle_sync;
        if (accept)
          taken_toggle <= ~taken_toggle;
        if (refuse)
          refused_toggle <= ~refused_toggle;
        if (accept) begin
          issuing <= 1'b1;
          issue_bin <= 7'd0;
          issue_phase <= command_all ? 3'd0 : command_phase;
          final_phase <= command_all ? 3'd7 : command_phase;
        end else if (issue) begin
          if (issue_final)
            issuing <= 1'b0;
          if (issue_bin == 7'd126) begin
            issue_bin <= 7'd0;
            issue_phase <= issue_phase + 3'd1;
          end else begin
            issue_bin <= issue_bin + 7'd1;
          end
        end
        if (issue)
          issue_count <= issue_count + 5'd1;
        if (record_write) begin
          write_count <= write_next;
          write_pointer <= write_next_gray;
        end
      end
    end
  end

  // Drive lane 0 with clear writes or readout reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_read <= 1'b0;
      service_write <= 1'b0;
      service_last <= 1'b0;
      service_addr <= 10'd0;
    end else begin
      service_read <= issue;
      service_write <= clear_active;
      service_last <= issue & issue_final;
      if (clear_active)
        service_addr <= {1'b0, clear_count};
      else if (issue)
        service_addr <= {issue_bin, issue_phase};
    end
  end

  // Store records in the FIFO, which is read from the core clock
  always @(posedge clk) begin
    for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin
      if (record_write & (write_count[3:0] == entry[3:0]))
        fifo_words[entry*RECORD_WIDTH +: RECORD_WIDTH] <= record_word;
    end
  end

  // Report status
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
      busy <= 1'b0;
      sts_sat <= 1'b0;
    end else begin
      idle <= ~run & ~clear & ~clear_pending & ~clear_active & drained;
      busy <= ch_link & (readout_busy | fifo_filled | accept);
      sts_sat <= sts_sat | (|lane_saturated);
    end
  end

endmodule
