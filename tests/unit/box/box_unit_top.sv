// =====================================================================
// box_unit_top.sv
// Box setup and box test side by side
// =====================================================================

module box_unit_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         setup_valid,
  input  logic [95:0]  ray_origin,
  input  logic [95:0]  ray_inv,
  input  logic [31:0]  ray_tmax,
  input  logic [95:0]  node_origin,
  input  logic [23:0]  node_scale,
  input  logic [15:0]  setup_side,
  output logic         setup_out_valid,
  output logic [59:0]  setup_off_lo,
  output logic [59:0]  setup_off_hi,
  output logic [59:0]  setup_sc_lo,
  output logic [59:0]  setup_sc_hi,
  output logic [2:0]   setup_inf,
  output logic [2:0]   setup_neg,
  output logic [19:0]  setup_tmax_hi,
  output logic [15:0]  setup_out_side,
  input  logic         test_valid,
  input  logic [59:0]  off_lo,
  input  logic [59:0]  off_hi,
  input  logic [59:0]  sc_lo,
  input  logic [59:0]  sc_hi,
  input  logic [2:0]   inf,
  input  logic [2:0]   neg,
  input  logic [19:0]  tmax_hi,
  input  logic [47:0]  planes,
  input  logic [1:0]   ctype,
  input  logic [15:0]  test_side,
  output logic         test_out_valid,
  output logic         test_hit,
  output logic [15:0]  test_out_side
);

  // Depths for the testbench
  localparam int SETUP_STAGES /*verilator public*/ = box_pkg::BOX_SETUP_STAGES;
  localparam int OFFSET_STAGES /*verilator public*/ = box_pkg::BOX_OFFSET_STAGES;
  localparam int TEST_STAGES /*verilator public*/ = box_pkg::BOX_TEST_STAGES;

  box_setup #(
    .SIDE_W (16)
  ) u_box_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (setup_valid),
    .ray_origin  (ray_origin),
    .ray_inv     (ray_inv),
    .ray_tmax    (ray_tmax),
    .node_origin (node_origin),
    .node_scale  (node_scale),
    .in_side     (setup_side),
    .out_valid   (setup_out_valid),
    .off_lo      (setup_off_lo),
    .off_hi      (setup_off_hi),
    .sc_lo       (setup_sc_lo),
    .sc_hi       (setup_sc_hi),
    .inf         (setup_inf),
    .neg         (setup_neg),
    .tmax_hi     (setup_tmax_hi),
    .out_side    (setup_out_side)
  );

  box_test #(
    .SIDE_W (16)
  ) u_box_test (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (test_valid),
    .off_lo    (off_lo),
    .off_hi    (off_hi),
    .sc_lo     (sc_lo),
    .sc_hi     (sc_hi),
    .inf       (inf),
    .neg       (neg),
    .tmax_hi   (tmax_hi),
    .planes    (planes),
    .ctype     (ctype),
    .in_side   (test_side),
    .out_valid (test_out_valid),
    .hit       (test_hit),
    .out_side  (test_out_side)
  );

endmodule
