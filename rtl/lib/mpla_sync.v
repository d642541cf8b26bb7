// Synchronizer chain

module mpla_sync #(
  parameter WIDTH = 1,
  parameter STAGES = 2
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg  [STAGES*WIDTH-1:0] sync_q;
  wire [STAGES*WIDTH-1:0] sync_d;

  // Shift the foreign value through the stages
  generate
    if (STAGES > 1) begin : chain
      assign sync_d = {sync_q[(STAGES-1)*WIDTH-1:0], d};
    end else begin : single
      assign sync_d = d;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sync_q <= {STAGES*WIDTH{1'b0}};
    else
      sync_q <= sync_d;
  end

  assign q = sync_q[STAGES*WIDTH-1 -: WIDTH];

endmodule
