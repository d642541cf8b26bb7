// Stream register slice

module skid_buffer #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,
  input              flush,
  input              in_valid,
  output             in_ready,
  output             space,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             out_valid_q;
  reg [WIDTH-1:0] out_data_q;
  reg             spare_valid_q;
  reg [WIDTH-1:0] spare_data_q;

  // move words to the output or park one in the spare register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= {WIDTH{1'b0}};
      spare_valid_q <= 1'b0;
      spare_data_q <= {WIDTH{1'b0}};
    end else if (flush) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (out_ready || !out_valid_q) begin
      if (spare_valid_q) begin
        out_valid_q <= 1'b1;
        out_data_q <= spare_data_q;
        spare_valid_q <= 1'b0;
      end else begin
        out_valid_q <= in_valid;
        if (in_valid) begin
          out_data_q <= in_data;
        end
      end
    end else if (in_valid && !spare_valid_q) begin
      spare_valid_q <= 1'b1;
      spare_data_q <= in_data;
    end
  end

  assign in_ready = !spare_valid_q && !flush;
  assign space = !spare_valid_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
