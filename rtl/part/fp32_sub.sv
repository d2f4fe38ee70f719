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

  // Unsigned a < b as a tree of bit groups, each group giving less and equal
  function automatic logic less_than(logic [23:0] a, logic [23:0] b);
    logic [31:0] less;
    logic [31:0] same;
    less = {8'd0, ~a & b};
    same = {8'hff, ~(a ^ b)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int group = 0; group < 32; group = group + 2 * width) begin
        less[group] = less[group + width] | (same[group + width] & less[group]);
        same[group] = same[group + width] & same[group];
      end
    end
    less_than = less[0];
  endfunction

  logic        subtract;
  logic [7:0]  minuend_exponent;
  logic [7:0]  subtrahend_exponent;
  logic [23:0] minuend_significand;
  logic [23:0] subtrahend_significand;
  logic        swap;
  logic        equal;
  logic [7:0]  distance_forward;
  logic [7:0]  distance_backward;
  logic [4:0]  minuend_shift;
  logic [4:0]  subtrahend_shift;
  logic        minuend_far;
  logic        subtrahend_far;
  logic [48:0] minuend_aligned;
  logic [48:0] subtrahend_aligned;
  logic [4:0]  minuend_trailing;
  logic [4:0]  subtrahend_trailing;
  logic        minuend_sticky;
  logic        subtrahend_sticky;
  logic [24:0] larger_window;
  logic [24:0] smaller_window;
  logic [25:0] total_aligned;
  logic [23:0] equal_backward;
  logic        equal_borrow;

  // Unpack
  // A subnormal keeps its exponent field of 0 and moves its fraction up one
  // place, so every operand is its significand times 2^(e - 150). The
  // exponent fields then reach the alignment without a zero check.
  assign subtract = minuend[31] == subtrahend[31];
  assign minuend_exponent = minuend[30:23];
  assign subtrahend_exponent = subtrahend[30:23];
  assign minuend_significand = (minuend[30:23] == 8'd0) ? {minuend[22:0], 1'b0} : {1'b1, minuend[22:0]};
  assign subtrahend_significand = (subtrahend[30:23] == 8'd0) ? {subtrahend[22:0], 1'b0} : {1'b1, subtrahend[22:0]};

  // Operand order by exponent
  assign swap = subtrahend_exponent > minuend_exponent;
  assign equal = minuend_exponent == subtrahend_exponent;
  assign exponent = swap ? subtrahend_exponent : minuend_exponent;

  // Both operands are aligned at once, each by its own distance, so that the
  // shifters need not wait for the order
  assign distance_forward = minuend_exponent - subtrahend_exponent;
  assign distance_backward = subtrahend_exponent - minuend_exponent;
  // A distance of 32 or more leaves only the sticky bit. The shifters take
  // the low five bits unclamped, because a shift of 26 to 31 also clears the
  // window.
  assign subtrahend_shift = distance_forward[4:0];
  assign minuend_shift = distance_backward[4:0];
  assign subtrahend_far = |distance_forward[7:5];
  assign minuend_far = |distance_backward[7:5];
  assign subtrahend_aligned = {subtrahend_significand, 25'd0} >> subtrahend_shift;
  assign minuend_aligned = {minuend_significand, 25'd0} >> minuend_shift;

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
  // sticky bit comes from the trailing zeros, beside the shifter. A zero
  // significand (24 trailing zeros) folds nothing, in either branch.
  assign minuend_sticky = (minuend_trailing != 5'd24) && (minuend_far || ((6'(minuend_trailing) + 6'd1) < 6'(minuend_shift)));
  assign subtrahend_sticky = (subtrahend_trailing != 5'd24) && (subtrahend_far || ((6'(subtrahend_trailing) + 6'd1) < 6'(subtrahend_shift)));

  assign larger_window = swap ? {subtrahend_significand, 1'b0} : {minuend_significand, 1'b0};

  always_comb begin
    if (swap) begin
      smaller_window = minuend_far ? 25'd0 : minuend_aligned[48:24];
      smaller_window[0] = smaller_window[0] | minuend_sticky;
    end else begin
      smaller_window = subtrahend_far ? 25'd0 : subtrahend_aligned[48:24];
      smaller_window[0] = smaller_window[0] | subtrahend_sticky;
    end
  end

  // Sum or difference in one adder, as L - S = ~(~L + S)
  assign total_aligned = (({1'b0, larger_window} ^ {26{subtract}}) + {1'b0, smaller_window}) ^ {26{subtract}};

  // Equal exponents can leave the subtrahend larger. Both differences are
  // formed beside the aligned path so that no magnitude compare precedes it.
  assign equal_backward = subtrahend_significand - minuend_significand;
  assign equal_borrow = equal & subtract & less_than(minuend_significand, subtrahend_significand);

  assign total = equal_borrow ? {1'b0, equal_backward, 1'b0} : total_aligned;
  assign sign = (swap | equal_borrow) ? ~subtrahend[31] : minuend[31];

endmodule
