// =====================================================================
// rp_align.sv
// Aligned operands of an exact RP sum
// =====================================================================

module rp_align (
  input  logic [19:0] augend,
  input  logic [19:0] addend,
  input  logic        round_up,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic        subtract,
  output logic [13:0] larger_window,
  output logic [13:0] smaller_window,
  output logic        equal_borrow,
  output logic [11:0] equal_difference,
  output logic        infinite
);

  logic [7:0]  augend_exponent;
  logic [7:0]  addend_exponent;
  logic [11:0] augend_significand;
  logic [11:0] addend_significand;
  logic        swap;
  logic        equal;
  logic [7:0]  distance_forward;
  logic [7:0]  distance_backward;
  logic [3:0]  augend_shift;
  logic [3:0]  addend_shift;
  logic [27:0] augend_aligned;
  logic [27:0] addend_aligned;
  logic [3:0]  augend_trailing;
  logic [3:0]  addend_trailing;
  logic        augend_sticky;
  logic        addend_sticky;
  logic [12:0] equal_forward;
  logic        larger_sign;
  logic        augend_infinite;
  logic        addend_infinite;

  // Unpack, zero as a zero significand. Its exponent field of 0 only
  // lengthens the shift of a zero operand.
  assign subtract = augend[19] ^ addend[19];
  assign augend_exponent = augend[18:11];
  assign addend_exponent = addend[18:11];
  assign augend_significand = {augend[18:11] != 8'd0, augend[10:0]};
  assign addend_significand = {addend[18:11] != 8'd0, addend[10:0]};

  // Operand order by exponent
  assign swap = addend_exponent > augend_exponent;
  assign equal = augend_exponent == addend_exponent;
  assign exponent = swap ? addend_exponent : augend_exponent;

  // Both operands are aligned at once, each by its own distance, so that the
  // shifters need not wait for the order
  assign distance_forward = augend_exponent - addend_exponent;
  assign distance_backward = addend_exponent - augend_exponent;
  assign addend_shift = (distance_forward > 8'd14) ? 4'd14 : distance_forward[3:0];
  assign augend_shift = (distance_backward > 8'd14) ? 4'd14 : distance_backward[3:0];
  assign addend_aligned = {addend_significand, 16'd0} >> addend_shift;
  assign augend_aligned = {augend_significand, 16'd0} >> augend_shift;

  // Trailing zeros, 12 for a zero significand
  always_comb begin
    augend_trailing = 4'd12;
    addend_trailing = 4'd12;
    for (int position = 11; position >= 0; position--) begin
      if (augend_significand[position]) begin
        augend_trailing = 4'(position);
      end
      if (addend_significand[position]) begin
        addend_trailing = 4'(position);
      end
    end
  end

  // Bits below 2^-12 of the larger operand fold into one sticky bit at 2^-13.
  // A difference can lose one bit to normalization, so the fold sits one bit
  // lower than in the fp32 subtractor relative to the result precision.
  // Significand bit j lands below the window when j + 2 < shift.
  assign augend_sticky = (5'(augend_trailing) + 5'd2) < 5'(augend_shift);
  assign addend_sticky = (5'(addend_trailing) + 5'd2) < 5'(addend_shift);

  assign larger_window = swap ? {addend_significand, 2'b00} : {augend_significand, 2'b00};
  assign smaller_window = swap ? {augend_aligned[27:15], augend_aligned[14] | augend_sticky}
                               : {addend_aligned[27:15], addend_aligned[14] | addend_sticky};

  // Equal exponents can leave the addend larger
  assign equal_forward = {1'b0, augend_significand} - {1'b0, addend_significand};
  assign equal_difference = addend_significand - augend_significand;
  assign equal_borrow = equal & subtract & equal_forward[12];
  assign larger_sign = (swap | equal_borrow) ? addend[19] : augend[19];

  // An infinity absorbs a finite operand. Opposite infinities do not arise from
  // box setup, and give the outward infinity of the rounding direction.
  assign augend_infinite = augend[18:11] == 8'hff;
  assign addend_infinite = addend[18:11] == 8'hff;
  assign infinite = augend_infinite | addend_infinite;

  always_comb begin
    if (augend_infinite & addend_infinite & subtract) begin
      sign = ~round_up;
    end else if (augend_infinite) begin
      sign = augend[19];
    end else if (addend_infinite) begin
      sign = addend[19];
    end else begin
      sign = larger_sign;
    end
  end

endmodule
