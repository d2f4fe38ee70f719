// =====================================================================
// rp_normalize.sv
// Truncation of an exact sum to RP precision
// =====================================================================

module rp_normalize #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0]  total,
  input  logic signed [9:0] base,
  output logic [4:0]        leading,
  output logic signed [9:0] exponent,
  output logic [11:0]       significand,
  output logic              inexact,
  output logic              zero
);

  logic [WIDTH-1:0] normalized;

  // Leading zeros
  always_comb begin
    leading = 5'(WIDTH - 1);
    for (int position = 0; position < WIDTH; position++) begin
      if (total[position]) begin
        leading = 5'(WIDTH - 1 - position);
      end
    end
  end

  assign normalized = total << leading;

  // The base is the exponent of the top bit of the total
  assign exponent = base - 10'(leading);
  assign significand = normalized[WIDTH-1 -: 12];
  assign inexact = |normalized[WIDTH-13:0];
  assign zero = total == '0;

endmodule
