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

  reg [STAGES*WIDTH-1:0] sync_q;

  integer stage;

  // Shift the foreign value through the stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= {STAGES*WIDTH{1'b0}};
    end else begin
      sync_q[WIDTH-1:0] <= d;
      for (stage = 1; stage < STAGES; stage = stage + 1)
        sync_q[stage*WIDTH +: WIDTH] <= sync_q[(stage-1)*WIDTH +: WIDTH];
    end
  end

  assign q = sync_q[STAGES*WIDTH-1 -: WIDTH];

endmodule
