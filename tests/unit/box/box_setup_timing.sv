// =====================================================================
// box_setup_timing.sv
// Input registers around box_setup for timing
// =====================================================================

module box_setup_timing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [95:0]  ray_origin,
  input  logic [95:0]  ray_inv,
  input  logic [31:0]  ray_tmax,
  input  logic [95:0]  node_origin,
  input  logic [23:0]  node_scale,
  input  logic [15:0]  in_side,
  output logic         out_valid,
  output logic [59:0]  off_lo,
  output logic [59:0]  off_hi,
  output logic [59:0]  sc_lo,
  output logic [59:0]  sc_hi,
  output logic [2:0]   inf,
  output logic [2:0]   neg,
  output logic [19:0]  tmax_hi,
  output logic [15:0]  out_side
);

  logic        valid0;
  logic [95:0] ray_origin0;
  logic [95:0] ray_inv0;
  logic [31:0] ray_tmax0;
  logic [95:0] node_origin0;
  logic [23:0] node_scale0;
  logic [15:0] side0;

  always_ff @(posedge clk) begin
    valid0 <= in_valid;
    ray_origin0 <= ray_origin;
    ray_inv0 <= ray_inv;
    ray_tmax0 <= ray_tmax;
    node_origin0 <= node_origin;
    node_scale0 <= node_scale;
    side0 <= in_side;
  end

  box_setup #(
    .SIDE_W (16)
  ) u_box_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (valid0),
    .ray_origin  (ray_origin0),
    .ray_inv     (ray_inv0),
    .ray_tmax    (ray_tmax0),
    .node_origin (node_origin0),
    .node_scale  (node_scale0),
    .in_side     (side0),
    .out_valid   (out_valid),
    .off_lo      (off_lo),
    .off_hi      (off_hi),
    .sc_lo       (sc_lo),
    .sc_hi       (sc_hi),
    .inf         (inf),
    .neg         (neg),
    .tmax_hi     (tmax_hi),
    .out_side    (out_side)
  );

endmodule
