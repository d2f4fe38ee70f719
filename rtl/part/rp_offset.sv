// =====================================================================
// rp_offset.sv
// Plane offset bounds from a difference and direction
// =====================================================================

module rp_offset (
  input  logic              difference_sign,
  input  logic [7:0]        difference_exponent,
  input  logic [11:0]       difference_significand,
  input  logic              difference_inexact,
  input  logic              low_zero,
  input  logic              high_zero,
  input  logic              high_infinite,
  input  logic              direction_sign,
  input  logic              direction_zero,
  input  logic signed [9:0] direction_exponent,
  input  logic [23:0]       direction_significand,
  input  logic [4:0]        direction_trailing,
  output logic [19:0]       offset_low,
  output logic [19:0]       offset_high
);

  typedef logic [35:0] row_t;

  function automatic row_t carry_save_sum(row_t a, row_t b, row_t c);
    carry_save_sum = a ^ b ^ c;
  endfunction

  function automatic row_t carry_save_carry(row_t a, row_t b, row_t c);
    carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  row_t rows [12];
  row_t increment_row;
  row_t sum1 [4];
  row_t carry1 [4];
  row_t low_sum2 [2];
  row_t low_carry2 [2];
  row_t low_sum3 [2];
  row_t low_carry3 [2];
  row_t low_sum4;
  row_t low_carry4;
  row_t low_sum5;
  row_t low_carry5;
  row_t high_sum2 [3];
  row_t high_carry2 [3];
  row_t high_sum3 [2];
  row_t high_carry3 [2];
  row_t high_sum4;
  row_t high_carry4;
  row_t high_sum5;
  row_t high_carry5;

  // Partial products
  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      rows[bit_index] = difference_significand[bit_index] ? (row_t'(direction_significand) << bit_index) : '0;
    end
  end

  // The upper bound of the difference is one unit above the lower, so its
  // product adds one more copy of the direction significand.
  assign increment_row = difference_inexact ? row_t'(direction_significand) : '0;

  // Carry-save trees, 12 rows to 2 and 13 rows to 2
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      sum1[group] = carry_save_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      carry1[group] = carry_save_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end

    low_sum2[0] = carry_save_sum(sum1[0], carry1[0], sum1[1]);
    low_carry2[0] = carry_save_carry(sum1[0], carry1[0], sum1[1]);
    low_sum2[1] = carry_save_sum(carry1[1], sum1[2], carry1[2]);
    low_carry2[1] = carry_save_carry(carry1[1], sum1[2], carry1[2]);
    low_sum3[0] = carry_save_sum(low_sum2[0], low_carry2[0], low_sum2[1]);
    low_carry3[0] = carry_save_carry(low_sum2[0], low_carry2[0], low_sum2[1]);
    low_sum3[1] = carry_save_sum(low_carry2[1], sum1[3], carry1[3]);
    low_carry3[1] = carry_save_carry(low_carry2[1], sum1[3], carry1[3]);
    low_sum4 = carry_save_sum(low_sum3[0], low_carry3[0], low_sum3[1]);
    low_carry4 = carry_save_carry(low_sum3[0], low_carry3[0], low_sum3[1]);
    low_sum5 = carry_save_sum(low_sum4, low_carry4, low_carry3[1]);
    low_carry5 = carry_save_carry(low_sum4, low_carry4, low_carry3[1]);

    high_sum2[0] = carry_save_sum(sum1[0], carry1[0], sum1[1]);
    high_carry2[0] = carry_save_carry(sum1[0], carry1[0], sum1[1]);
    high_sum2[1] = carry_save_sum(carry1[1], sum1[2], carry1[2]);
    high_carry2[1] = carry_save_carry(carry1[1], sum1[2], carry1[2]);
    high_sum2[2] = carry_save_sum(sum1[3], carry1[3], increment_row);
    high_carry2[2] = carry_save_carry(sum1[3], carry1[3], increment_row);
    high_sum3[0] = carry_save_sum(high_sum2[0], high_carry2[0], high_sum2[1]);
    high_carry3[0] = carry_save_carry(high_sum2[0], high_carry2[0], high_sum2[1]);
    high_sum3[1] = carry_save_sum(high_carry2[1], high_sum2[2], high_carry2[2]);
    high_carry3[1] = carry_save_carry(high_carry2[1], high_sum2[2], high_carry2[2]);
    high_sum4 = carry_save_sum(high_sum3[0], high_carry3[0], high_sum3[1]);
    high_carry4 = carry_save_carry(high_sum3[0], high_carry3[0], high_sum3[1]);
    high_sum5 = carry_save_sum(high_sum4, high_carry4, high_carry3[1]);
    high_carry5 = carry_save_carry(high_sum4, high_carry4, high_carry3[1]);
  end

  // =====================================================================
  // Final additions
  // =====================================================================

  // The product lies in [2^34, 2^36), so its 12-bit window starts at bit 35
  // or 34. The rows are added in two parts: a carry from bits 22 to 0, and
  // bits 35 to 23 with each carry and rounding increment the result may take,
  // selected once the carry is known.
  logic [23:0] low_lower;
  logic [23:0] high_lower;
  logic        low_carry;
  logic        high_carry;
  logic [13:0] low_upper [2];
  logic [13:0] high_upper [4];

  assign low_lower = {1'b0, low_sum5[22:0]} + {1'b0, low_carry5[22:0]};
  assign high_lower = {1'b0, high_sum5[22:0]} + {1'b0, high_carry5[22:0]};
  assign low_carry = low_lower[23];
  assign high_carry = high_lower[23];

  for (genvar increment = 0; increment < 2; increment++) begin : g_low_upper
    assign low_upper[increment] = {1'b0, low_sum5[35:23]} + {1'b0, low_carry5[35:23]} + 14'(increment);
  end

  for (genvar increment = 0; increment < 4; increment++) begin : g_high_upper
    assign high_upper[increment] = {1'b0, high_sum5[35:23]} + {1'b0, high_carry5[35:23]} + 14'(increment);
  end

  // =====================================================================
  // Sticky bits from trailing zeros
  // =====================================================================

  // The upper product is exact, so its trailing zeros are those of its two
  // factors added, and its sticky bits need no wide OR after the adder.
  logic [3:0] high_factor_trailing;
  logic [5:0] high_trailing;
  logic       sticky_below_23;
  logic       sticky_below_24;

  always_comb begin
    high_factor_trailing = 4'd12;
    for (int position = 11; position >= 0; position--) begin
      if (difference_significand[position] ^ difference_inexact) begin
        high_factor_trailing = 4'(position);
      end
    end
  end

  assign high_trailing = 6'(high_factor_trailing) + 6'(direction_trailing);
  assign sticky_below_23 = high_trailing < 6'd23;
  assign sticky_below_24 = high_trailing < 6'd24;

  // =====================================================================
  // Exponents and ranges
  // =====================================================================

  logic signed [9:0] exponent_base;
  logic signed [9:0] exponent_next;
  logic              tiny_base;
  logic              tiny_next;
  logic              over_base;
  logic              over_next;

  assign exponent_base = 10'(difference_exponent) + direction_exponent - 10'sd127;
  assign exponent_next = exponent_base + 10'sd1;
  assign tiny_base = exponent_base < 10'sd1;
  assign tiny_next = exponent_next < 10'sd1;
  assign over_base = exponent_base > 10'sd254;
  assign over_next = exponent_next > 10'sd254;

  // =====================================================================
  // Lower product, magnitude truncated
  // =====================================================================

  logic [12:0] low_top;
  logic        low_shifted;
  logic [10:0] low_fraction;
  logic [7:0]  low_exponent;
  logic        low_tiny;
  logic        low_over;
  logic [18:0] truncated;

  assign low_top = low_carry ? low_upper[1][12:0] : low_upper[0][12:0];
  assign low_shifted = low_top[12];
  assign low_fraction = low_shifted ? low_top[11:1] : low_top[10:0];
  assign low_exponent = low_shifted ? exponent_next[7:0] : exponent_base[7:0];
  assign low_tiny = low_shifted ? tiny_next : tiny_base;
  assign low_over = low_shifted ? over_next : over_base;

  always_comb begin
    if (low_zero | direction_zero | low_tiny) begin
      truncated = 19'd0;
    end else if (low_over) begin
      truncated = {8'hfe, 11'h7ff};
    end else begin
      truncated = {low_exponent, low_fraction};
    end
  end

  // =====================================================================
  // Upper product, magnitude rounded up
  // =====================================================================

  // Each window is the upper part plus its carry and, when sticky, one unit
  // of the window. Bit 12 of a rounded window is its carry out.
  logic [13:0] high_top;
  logic        high_shifted;
  logic [13:0] window35 [2];
  logic [13:0] window34 [2];
  logic [12:0] rounded35;
  logic [12:0] rounded34;
  logic [12:0] high_window;
  logic [7:0]  high_exponent;
  logic        high_tiny;
  logic        high_over;
  logic [18:0] rounded;

  assign window35[0] = sticky_below_24 ? high_upper[2] : high_upper[0];
  assign window35[1] = sticky_below_24 ? high_upper[3] : high_upper[1];
  assign window34[0] = sticky_below_23 ? high_upper[1] : high_upper[0];
  assign window34[1] = sticky_below_23 ? high_upper[2] : high_upper[1];

  assign high_top = high_carry ? high_upper[1] : high_upper[0];
  assign high_shifted = high_top[12];
  assign rounded35 = high_carry ? window35[1][13:1] : window35[0][13:1];
  assign rounded34 = high_carry ? window34[1][12:0] : window34[0][12:0];
  assign high_window = high_shifted ? rounded35 : rounded34;
  assign high_exponent = high_shifted ? exponent_next[7:0] : exponent_base[7:0];
  assign high_tiny = high_shifted ? tiny_next : tiny_base;
  assign high_over = high_shifted ? over_next : over_base;

  // A window that rounds to 2^12 moves to the next exponent, which turns MAXF
  // into infinity
  always_comb begin
    if (high_zero | direction_zero) begin
      rounded = 19'd0;
    end else if (high_infinite | high_over) begin
      rounded = {8'hff, 11'd0};
    end else if (high_tiny) begin
      rounded = {8'd1, 11'd0};
    end else if (high_window[12]) begin
      rounded = {high_exponent + 8'd1, 11'd0};
    end else begin
      rounded = {high_exponent, high_window[10:0]};
    end
  end

  // =====================================================================
  // Signed bounds
  // =====================================================================

  // The lower bound rounds the magnitude up when the product is negative.
  // Zero is unsigned, so a zero magnitude also clears the sign.
  logic        product_sign;
  logic [19:0] truncated_signed;
  logic [19:0] rounded_signed;

  assign product_sign = difference_sign ^ direction_sign;
  assign truncated_signed = {product_sign & ~(low_zero | direction_zero | low_tiny), truncated};
  assign rounded_signed = {product_sign & ~(high_zero | direction_zero), rounded};
  assign offset_low = product_sign ? rounded_signed : truncated_signed;
  assign offset_high = product_sign ? truncated_signed : rounded_signed;

endmodule
