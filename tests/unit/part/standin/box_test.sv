// =====================================================================
// box_test.sv
// Behavioural stand-in of one box test for the partition bench
// =====================================================================

module box_test #(
  parameter int SIDE_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [59:0]       off_lo,
  input  logic [59:0]       off_hi,
  input  logic [59:0]       sc_lo,
  input  logic [59:0]       sc_hi,
  input  logic [2:0]        inf,
  input  logic [2:0]        neg,
  input  logic [19:0]       tmax_hi,
  input  logic [47:0]       planes,
  input  logic [1:0]        ctype,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic              hit,
  output logic [SIDE_W-1:0] out_side
);

  // Hit when the key lies within the low and high x planes
  logic [2:0]              valid_pipe;
  logic [2:0]              hit_pipe;
  logic [2:0][SIDE_W-1:0]  side_pipe;
  logic                    hit_now;

  assign hit_now = ((ctype == 2'd1) || (ctype == 2'd2))
                && (off_lo[7:0] >= planes[7:0])
                && (off_lo[7:0] <= planes[31:24]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    hit_pipe <= {hit_pipe[1:0], hit_now};
    side_pipe <= {side_pipe[1:0], in_side};
  end

  assign out_valid = valid_pipe[2];
  assign hit = hit_pipe[2];
  assign out_side = side_pipe[2];

endmodule
