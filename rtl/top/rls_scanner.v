// Observation scanner

module rls_scanner (
  input          clk,
  input          rst_n,
  input          start,
  input  [126:0] bin_filled,
  input  [6:0]   bins_done,
  input          consume,
  output         found,
  output         exhausted,
  output [6:0]   bin,
  output [7:0]   regressor
);

  // Bit i of the window is pattern bit b[n - i] of bin n, and the window of bin 0 holds b[0] down
  // to b[-7], that is b[0], b[126], .., b[120].
  localparam [7:0] FIRST_WINDOW = 8'b01010101;

  reg [6:0] position;
  reg [7:0] window;
  reg       found_q;
  reg       exhausted_q;

  wire       searching;
  wire       step;
  wire [7:0] window_next;

  assign searching = !found_q && !exhausted_q;

  // Step past empty bins and past the consumed one
  assign step = consume || (searching && (position != 7'd127) && (position < bins_done) && !bin_filled[position]);

  // Advance the pattern, b[n + 1] = b[n - 5] ^ b[n - 6]
  assign window_next = {window[6:0], window[5] ^ window[6]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
      window <= FIRST_WINDOW;
      found_q <= 1'b0;
      exhausted_q <= 1'b0;
    end else if (start) begin
      position <= 7'd0;
      window <= FIRST_WINDOW;
      found_q <= 1'b0;
      exhausted_q <= 1'b0;
    end else begin
      if (step) begin
        position <= position + 7'd1;
        window <= window_next;
      end
      if (consume) begin
        found_q <= 1'b0;
      end else if (searching && (position != 7'd127) && (position < bins_done) && bin_filled[position]) begin
        found_q <= 1'b1;
      end
      if (searching && (position == 7'd127)) begin
        exhausted_q <= 1'b1;
      end
    end
  end

  assign found = found_q;
  assign exhausted = exhausted_q;
  assign bin = position;
  assign regressor = window;

endmodule
