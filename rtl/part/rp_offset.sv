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
  input  logic [25:0]       direction_triple,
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

  row_t rows [6];
  row_t increment_row;
  row_t sum1 [2];
  row_t carry1 [2];
  row_t low_sum2;
  row_t low_carry2;
  row_t low_sum3;
  row_t low_carry3;
  row_t high_sum2;
  row_t high_carry2;
  row_t high_sum3;
  row_t high_carry3;
  row_t high_sum4;
  row_t high_carry4;

  // Partial products, two bits of the difference a row, with three times
  // the direction formed a stage earlier
  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      case (difference_significand[2 * digit +: 2])
        2'd0: rows[digit] = '0;
        2'd1: rows[digit] = row_t'(direction_significand) << (2 * digit);
        2'd2: rows[digit] = row_t'(direction_significand) << (2 * digit + 1);
        default: rows[digit] = row_t'(direction_triple) << (2 * digit);
      endcase
    end
  end

  // The upper bound of the difference is one unit above the lower, so its
  // product adds one more copy of the direction significand.
  assign increment_row = difference_inexact ? row_t'(direction_significand) : '0;

  // Carry-save trees, 6 rows to 2 and 7 rows to 2
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      sum1[group] = carry_save_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      carry1[group] = carry_save_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end

    low_sum2 = carry_save_sum(sum1[0], carry1[0], sum1[1]);
    low_carry2 = carry_save_carry(sum1[0], carry1[0], sum1[1]);
    low_sum3 = carry_save_sum(low_sum2, low_carry2, carry1[1]);
    low_carry3 = carry_save_carry(low_sum2, low_carry2, carry1[1]);

    high_sum2 = carry_save_sum(sum1[1], carry1[1], increment_row);
    high_carry2 = carry_save_carry(sum1[1], carry1[1], increment_row);
    high_sum3 = carry_save_sum(sum1[0], carry1[0], high_sum2);
    high_carry3 = carry_save_carry(sum1[0], carry1[0], high_sum2);
    high_sum4 = carry_save_sum(high_sum3, high_carry3, high_carry2);
    high_carry4 = carry_save_carry(high_sum3, high_carry3, high_carry2);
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

  assign low_lower = {1'b0, low_sum3[22:0]} + {1'b0, low_carry3[22:0]};
  assign high_lower = {1'b0, high_sum4[22:0]} + {1'b0, high_carry4[22:0]};
  assign low_carry = low_lower[23];
  assign high_carry = high_lower[23];

  // Each small increment joins the two rows in one more carry-save step, so
  // that every upper sum is a single adder
  for (genvar increment = 0; increment < 2; increment++) begin : g_low_upper
    logic [13:0] sum;
    logic [13:0] carry;

    assign sum = {1'b0, low_sum3[35:23]} ^ {1'b0, low_carry3[35:23]} ^ 14'(increment);
    assign carry = (({1'b0, low_sum3[35:23]} & {1'b0, low_carry3[35:23]}) | (({1'b0, low_sum3[35:23]} | {1'b0, low_carry3[35:23]}) & 14'(increment))) << 1;
    assign low_upper[increment] = sum + carry;
  end

  for (genvar increment = 0; increment < 4; increment++) begin : g_high_upper
    logic [13:0] sum;
    logic [13:0] carry;

    assign sum = {1'b0, high_sum4[35:23]} ^ {1'b0, high_carry4[35:23]} ^ 14'(increment);
    assign carry = (({1'b0, high_sum4[35:23]} & {1'b0, high_carry4[35:23]}) | (({1'b0, high_sum4[35:23]} | {1'b0, high_carry4[35:23]}) & 14'(increment))) << 1;
    assign high_upper[increment] = sum + carry;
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

  // Both outcomes of the carry from the lower bits are formed, and the carry
  // selects one last because it settles last
  logic [18:0] truncated_case [2];
  logic        truncated_zero_case [2];
  logic [18:0] truncated;
  logic        truncated_zero;

  for (genvar carry = 0; carry < 2; carry++) begin : g_low_case
    logic [12:0] top;
    logic        shifted;
    logic [10:0] fraction;
    logic [7:0]  exponent;
    logic        tiny;
    logic        over;

    assign top = low_upper[carry][12:0];
    assign shifted = top[12];
    assign fraction = shifted ? top[11:1] : top[10:0];
    assign exponent = shifted ? exponent_next[7:0] : exponent_base[7:0];
    assign tiny = shifted ? tiny_next : tiny_base;
    assign over = shifted ? over_next : over_base;
    assign truncated_zero_case[carry] = low_zero | direction_zero | tiny;

    always_comb begin
      if (truncated_zero_case[carry]) begin
        truncated_case[carry] = 19'd0;
      end else if (over) begin
        truncated_case[carry] = {8'hfe, 11'h7ff};
      end else begin
        truncated_case[carry] = {exponent, fraction};
      end
    end
  end

  assign truncated = low_carry ? truncated_case[1] : truncated_case[0];
  assign truncated_zero = low_carry ? truncated_zero_case[1] : truncated_zero_case[0];

  // =====================================================================
  // Upper product, magnitude rounded up
  // =====================================================================

  // Each window is the upper part plus its carry and, when sticky, one unit
  // of the window. Bit 12 of a rounded window is its carry out. A window that
  // rounds to 2^12 moves to the next exponent, which turns MAXF into infinity.
  logic [18:0] rounded_case [2];
  logic [18:0] rounded;

  // Both windows are rounded before the top bit of the sum picks one
  function automatic logic [18:0] rounded_window(logic [12:0] window, logic [7:0] exponent, logic tiny, logic over,
                                                 logic zero, logic infinite);
    if (zero) begin
      rounded_window = 19'd0;
    end else if (infinite | over) begin
      rounded_window = {8'hff, 11'd0};
    end else if (tiny) begin
      rounded_window = {8'd1, 11'd0};
    end else if (window[12]) begin
      rounded_window = {exponent + 8'd1, 11'd0};
    end else begin
      rounded_window = {exponent, window[10:0]};
    end
  endfunction

  for (genvar carry = 0; carry < 2; carry++) begin : g_high_case
    logic [13:0] window35;
    logic [13:0] window34;
    logic [18:0] rounded35;
    logic [18:0] rounded34;

    assign window35 = sticky_below_24 ? high_upper[carry + 2] : high_upper[carry];
    assign window34 = sticky_below_23 ? high_upper[carry + 1] : high_upper[carry];
    assign rounded35 = rounded_window(window35[13:1], exponent_next[7:0], tiny_next, over_next, high_zero | direction_zero, high_infinite);
    assign rounded34 = rounded_window(window34[12:0], exponent_base[7:0], tiny_base, over_base, high_zero | direction_zero, high_infinite);
    assign rounded_case[carry] = high_upper[carry][12] ? rounded35 : rounded34;
  end

  assign rounded = high_carry ? rounded_case[1] : rounded_case[0];

  // =====================================================================
  // Signed bounds
  // =====================================================================

  // The lower bound rounds the magnitude up when the product is negative.
  // Zero is unsigned, so a zero magnitude also clears the sign.
  logic        product_sign;
  logic [19:0] truncated_signed;
  logic [19:0] rounded_signed;

  assign product_sign = difference_sign ^ direction_sign;
  assign truncated_signed = {product_sign & ~truncated_zero, truncated};
  assign rounded_signed = {product_sign & ~(high_zero | direction_zero), rounded};
  assign offset_low = product_sign ? rounded_signed : truncated_signed;
  assign offset_high = product_sign ? truncated_signed : rounded_signed;

endmodule
