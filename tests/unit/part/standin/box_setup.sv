// =====================================================================
// box_setup.sv
// Behavioural stand-in of box setup for the partition bench
// =====================================================================

module box_setup #(
  parameter int SIDE_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [95:0]       ray_origin,
  input  logic [95:0]       ray_inv,
  input  logic [31:0]       ray_tmax,
  input  logic [95:0]       node_origin,
  input  logic [23:0]       node_scale,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic [59:0]       off_lo,
  output logic [59:0]       off_hi,
  output logic [59:0]       sc_lo,
  output logic [59:0]       sc_hi,
  output logic [2:0]        inf,
  output logic [2:0]        neg,
  output logic [19:0]       tmax_hi,
  output logic [SIDE_W-1:0] out_side
);

  // Key of the stand-in test: ray origin x plus node origin x, low byte
  logic              stage_valid;
  logic [7:0]        stage_key;
  logic [SIDE_W-1:0] stage_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_key <= ray_origin[7:0] + node_origin[7:0];
    stage_side <= in_side;
    off_lo <= {52'd0, stage_key};
    out_side <= stage_side;
  end

  assign off_hi = '0;
  assign sc_lo = '0;
  assign sc_hi = '0;
  assign inf = '0;
  assign neg = '0;
  assign tmax_hi = '0;

endmodule
