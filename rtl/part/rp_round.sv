// =====================================================================
// rp_round.sv
// Directed rounding of a normalized significand to RP
// =====================================================================

module rp_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [11:0]       significand,
  input  logic              inexact,
  input  logic              up,
  input  logic              zero,
  output logic [19:0]       result
);

  logic [18:0] magnitude;
  logic [7:0]  exponent_next;
  logic [10:0] fraction_next;
  logic        carry;
  logic        tiny;
  logic        over;

  // RP magnitudes in order are consecutive integers of the exponent and
  // fraction fields, so a carry out of the fraction moves to the next
  // exponent and turns MAXF into infinity. The next exponent is formed
  // beside the fraction increment.
  assign exponent_next = exponent[7:0] + 8'd1;
  assign fraction_next = significand[10:0] + 11'd1;
  assign carry = &significand[10:0];

  always_comb begin
    if (!(up & inexact)) begin
      magnitude = {exponent[7:0], significand[10:0]};
    end else if (carry) begin
      magnitude = {exponent_next, 11'd0};
    end else begin
      magnitude = {exponent[7:0], fraction_next};
    end
  end

  // Range checks
  assign tiny = exponent < 10'sd1;
  assign over = exponent > 10'sd254;

  // Values below 2^-126 go to zero or the least normal, values above MAXF to MAXF or infinity
  always_comb begin
    if (zero) begin
      result = 20'h0;
    end else if (tiny) begin
      result = up ? {sign, 8'd1, 11'd0} : 20'h0;
    end else if (over) begin
      result = up ? {sign, 8'hff, 11'd0} : {sign, 8'hfe, 11'h7ff};
    end else begin
      result = {sign, magnitude};
    end
  end

endmodule
