// =====================================================================
// box_test_timing.sv
// Input registers around box_test for timing
// =====================================================================

module box_test_timing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [59:0]  off_lo,
  input  logic [59:0]  off_hi,
  input  logic [59:0]  sc_lo,
  input  logic [59:0]  sc_hi,
  input  logic [2:0]   inf,
  input  logic [2:0]   neg,
  input  logic [19:0]  tmax_hi,
  input  logic [47:0]  planes,
  input  logic [1:0]   ctype,
  input  logic [15:0]  in_side,
  output logic         out_valid,
  output logic         hit,
  output logic [15:0]  out_side
);

  logic        valid0;
  logic [59:0] off_lo0;
  logic [59:0] off_hi0;
  logic [59:0] sc_lo0;
  logic [59:0] sc_hi0;
  logic [2:0]  inf0;
  logic [2:0]  neg0;
  logic [19:0] tmax_hi0;
  logic [47:0] planes0;
  logic [1:0]  ctype0;
  logic [15:0] side0;

  always_ff @(posedge clk) begin
    valid0 <= in_valid;
    off_lo0 <= off_lo;
    off_hi0 <= off_hi;
    sc_lo0 <= sc_lo;
    sc_hi0 <= sc_hi;
    inf0 <= inf;
    neg0 <= neg;
    tmax_hi0 <= tmax_hi;
    planes0 <= planes;
    ctype0 <= ctype;
    side0 <= in_side;
  end

  box_test #(
    .SIDE_W (16)
  ) u_box_test (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid0),
    .off_lo    (off_lo0),
    .off_hi    (off_hi0),
    .sc_lo     (sc_lo0),
    .sc_hi     (sc_hi0),
    .inf       (inf0),
    .neg       (neg0),
    .tmax_hi   (tmax_hi0),
    .planes    (planes0),
    .ctype     (ctype0),
    .in_side   (side0),
    .out_valid (out_valid),
    .hit       (hit),
    .out_side  (out_side)
  );

endmodule
