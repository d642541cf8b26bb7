// Result stream arbiter

module stream_out (
  input         clk,
  input         rst_n,
  input         read_valid,
  output        read_ready,
  input  [31:0] read_data,
  input         read_last,
  input         fit_valid,
  output        fit_ready,
  input  [31:0] fit_data,
  input         fit_last,
  input         predict_valid,
  output        predict_ready,
  input  [31:0] predict_data,
  input         predict_last,
  output        res_tvalid,
  input         res_tready,
  output [31:0] res_tdata,
  output        res_tlast
);

  localparam [1:0] SRC_READ    = 2'd0;
  localparam [1:0] SRC_FIT     = 2'd1;
  localparam [1:0] SRC_PREDICT = 2'd2;

  reg         active_q;
  reg  [1:0]  grant_q;
  reg  [1:0]  pick;
  reg         sel_valid;
  reg  [31:0] sel_data;
  reg         sel_last;
  wire        slot_ready;
  wire        moved;
  wire [32:0] slot_data;

  // pick the next source after the one last served
  always @(*) begin
    pick = grant_q;
    case (grant_q)
      SRC_READ: begin
        if (fit_valid) begin
          pick = SRC_FIT;
        end else if (predict_valid) begin
          pick = SRC_PREDICT;
        end else if (read_valid) begin
          pick = SRC_READ;
        end
      end
      SRC_FIT: begin
        if (predict_valid) begin
          pick = SRC_PREDICT;
        end else if (read_valid) begin
          pick = SRC_READ;
        end else if (fit_valid) begin
          pick = SRC_FIT;
        end
      end
      default: begin
        if (read_valid) begin
          pick = SRC_READ;
        end else if (fit_valid) begin
          pick = SRC_FIT;
        end else if (predict_valid) begin
          pick = SRC_PREDICT;
        end
      end
    endcase
  end

  // route the granted source
  always @(*) begin
    case (grant_q)
      SRC_READ: begin
        sel_valid = read_valid;
        sel_data = read_data;
        sel_last = read_last;
      end
      SRC_FIT: begin
        sel_valid = fit_valid;
        sel_data = fit_data;
        sel_last = fit_last;
      end
      default: begin
        sel_valid = predict_valid;
        sel_data = predict_data;
        sel_last = predict_last;
      end
    endcase
  end

  assign moved = active_q && sel_valid && slot_ready;

  // hold the grant for a whole packet
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      grant_q <= SRC_PREDICT;
    end else if (!active_q) begin
      if (read_valid || fit_valid || predict_valid) begin
        active_q <= 1'b1;
        grant_q <= pick;
      end
    end else if (moved && sel_last) begin
      active_q <= 1'b0;
    end
  end

  assign read_ready = active_q && grant_q == SRC_READ && slot_ready;
  assign fit_ready = active_q && grant_q == SRC_FIT && slot_ready;
  assign predict_ready = active_q && grant_q == SRC_PREDICT && slot_ready;

  // register the port
  skid_buffer #(
    .WIDTH (33)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (active_q && sel_valid),
    .in_ready  (slot_ready),
    .space     (),
    .in_data   ({sel_last, sel_data}),
    .out_valid (res_tvalid),
    .out_ready (res_tready),
    .out_data  (slot_data)
  );

  assign res_tdata = slot_data[31:0];
  assign res_tlast = slot_data[32];

endmodule
