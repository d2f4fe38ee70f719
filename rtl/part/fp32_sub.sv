// =====================================================================
// fp32_sub.sv
// Exact fp32 difference as an aligned window
// =====================================================================

module fp32_sub (
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [25:0] total
);

  logic        subtract;
  logic [7:0]  minuend_exponent;
  logic [7:0]  subtrahend_exponent;
  logic [23:0] minuend_significand;
  logic [23:0] subtrahend_significand;
  logic        swap;
  logic        equal;
  logic [7:0]  distance_forward;
  logic [7:0]  distance_backward;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [4:0]  minuend_trailing;
  logic [4:0]  subtrahend_trailing;
  logic [4:0]  smaller_trailing;
  logic [48:0] aligned;
  logic        sticky;
  logic [24:0] larger_window;
  logic [24:0] smaller_window;
  logic [25:0] total_aligned;
  logic [24:0] equal_forward;
  logic [23:0] equal_backward;
  logic        equal_borrow;

  // Unpack, subnormals at exponent 1
  assign subtract = minuend[31] == subtrahend[31];
  assign minuend_exponent = (minuend[30:23] == 8'd0) ? 8'd1 : minuend[30:23];
  assign subtrahend_exponent = (subtrahend[30:23] == 8'd0) ? 8'd1 : subtrahend[30:23];
  assign minuend_significand = {minuend[30:23] != 8'd0, minuend[22:0]};
  assign subtrahend_significand = {subtrahend[30:23] != 8'd0, subtrahend[22:0]};

  // Operand order by exponent, both distances at once
  assign swap = subtrahend_exponent > minuend_exponent;
  assign equal = minuend_exponent == subtrahend_exponent;
  assign distance_forward = minuend_exponent - subtrahend_exponent;
  assign distance_backward = subtrahend_exponent - minuend_exponent;
  assign distance = swap ? distance_backward : distance_forward;
  assign shift = (distance > 8'd25) ? 5'd25 : distance[4:0];
  assign larger_significand = swap ? subtrahend_significand : minuend_significand;
  assign smaller_significand = swap ? minuend_significand : subtrahend_significand;
  assign exponent = swap ? subtrahend_exponent : minuend_exponent;

  // Alignment
  assign aligned = {smaller_significand, 25'd0} >> shift;

  // Trailing zeros, 24 for a zero significand
  always_comb begin
    minuend_trailing = 5'd24;
    subtrahend_trailing = 5'd24;
    for (int position = 23; position >= 0; position--) begin
      if (minuend_significand[position]) begin
        minuend_trailing = 5'(position);
      end
      if (subtrahend_significand[position]) begin
        subtrahend_trailing = 5'(position);
      end
    end
  end

  // Bits below 2^-23 of the larger operand fold into one sticky bit at 2^-24.
  // The folded and exact operands then lie in the same open interval of that
  // grid, so truncation to 12 bits and the inexact flag both stay exact.
  // Significand bit j lands below the window when j + 1 < shift, so the
  // sticky bit comes from the trailing zeros, beside the shifter.
  assign smaller_trailing = swap ? minuend_trailing : subtrahend_trailing;
  assign sticky = (6'(smaller_trailing) + 6'd1) < 6'(shift);
  assign larger_window = {larger_significand, 1'b0};
  assign smaller_window = {aligned[48:25], aligned[24] | sticky};

  // Sum or difference
  assign total_aligned = subtract ? ({1'b0, larger_window} - {1'b0, smaller_window}) : ({1'b0, larger_window} + {1'b0, smaller_window});

  // Equal exponents can leave the subtrahend larger. Both differences are
  // formed beside the aligned path so that no magnitude compare precedes it.
  assign equal_forward = {1'b0, minuend_significand} - {1'b0, subtrahend_significand};
  assign equal_backward = subtrahend_significand - minuend_significand;
  assign equal_borrow = equal & subtract & equal_forward[24];

  assign total = equal_borrow ? {1'b0, equal_backward, 1'b0} : total_aligned;
  assign sign = (swap | equal_borrow) ? ~subtrahend[31] : minuend[31];

endmodule
