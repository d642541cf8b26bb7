// Crossing link state

module crossing_link (
  input  clk,
  input  rst_n,
  input  quiet,
  input  peer_flag,
  input  peer_ack,
  output flag,
  output ack,
  output up,
  output peer_down
);

  wire [1:0] peer_sync;
  wire       peer_flag_seen;
  wire       peer_ack_seen;
  reg        acked_q;
  reg  [1:0] flag_count_q;
  reg        flag_q;
  reg  [2:0] peer_count_q;
  reg        ack_q;
  reg  [1:0] settle_q;

  // synchronize peer flag and acknowledge
  mpla_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({peer_ack, peer_flag}),
    .q     (peer_sync)
  );

  assign peer_flag_seen = peer_sync[0];
  assign peer_ack_seen = peer_sync[1];

  // raise own flag four cycles after the peer has seen this side down
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acked_q <= 1'b0;
      flag_count_q <= 2'd0;
      flag_q <= 1'b0;
    end else begin
      if (peer_ack_seen) begin
        acked_q <= 1'b1;
      end
      if (acked_q && !flag_q) begin
        flag_count_q <= flag_count_q + 2'd1;
      end
      if (acked_q && flag_count_q == 2'd3) begin
        flag_q <= 1'b1;
      end
    end
  end

  // count peer up cycles
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_count_q <= 3'd0;
    end else if (!peer_flag_seen) begin
      peer_count_q <= 3'd0;
    end else if (peer_count_q != 3'd4) begin
      peer_count_q <= peer_count_q + 3'd1;
    end
  end

  // acknowledge a peer that is down once this side is cleared
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= !peer_flag_seen && quiet;
    end
  end

  // wait for the synchronizer to refill after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign flag = flag_q;
  assign ack = ack_q;
  assign up = flag_q && peer_flag_seen && peer_count_q == 3'd4;
  assign peer_down = !peer_flag_seen && settle_q == 2'd3;

endmodule
