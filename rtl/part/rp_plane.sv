// =====================================================================
// rp_plane.sv
// Exact plane distance before normalization
// =====================================================================

module rp_plane (
  input  logic [7:0]        plane,
  input  logic [19:0]       scale,
  output logic              sign,
  output logic signed [9:0] exponent,
  output logic [2:0]        leading,
  output logic [19:0]       product,
  output logic              zero,
  output logic              infinite
);

  typedef logic [19:0] row_t;

  function automatic row_t carry_save_sum(row_t a, row_t b, row_t c);
    carry_save_sum = a ^ b ^ c;
  endfunction

  function automatic row_t carry_save_carry(row_t a, row_t b, row_t c);
    carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  row_t       rows [8];
  row_t       sum1 [2];
  row_t       carry1 [2];
  row_t       sum2 [2];
  row_t       carry2 [2];
  row_t       sum3;
  row_t       carry3;
  row_t       sum4;
  row_t       carry4;

  // Leading zeros of the plane
  always_comb begin
    leading = 3'd7;
    for (int position = 0; position < 8; position++) begin
      if (plane[position]) begin
        leading = 3'(7 - position);
      end
    end
  end

  // Partial products
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      rows[bit_index] = plane[bit_index] ? (row_t'({1'b1, scale[10:0]}) << bit_index) : '0;
    end
  end

  // Carry-save tree, 8 rows to 2
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      sum1[group] = carry_save_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      carry1[group] = carry_save_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end

    sum2[0] = carry_save_sum(sum1[0], carry1[0], sum1[1]);
    carry2[0] = carry_save_carry(sum1[0], carry1[0], sum1[1]);
    sum2[1] = carry_save_sum(carry1[1], rows[6], rows[7]);
    carry2[1] = carry_save_carry(carry1[1], rows[6], rows[7]);
    sum3 = carry_save_sum(sum2[0], carry2[0], sum2[1]);
    carry3 = carry_save_carry(sum2[0], carry2[0], sum2[1]);
    sum4 = carry_save_sum(sum3, carry3, carry2[1]);
    carry4 = carry_save_carry(sum3, carry3, carry2[1]);
  end

  // The product shifted left by the leading zeros lies in [2^18, 2^20) for a
  // nonzero plane. The exponent is that of its bit 18, one more when its
  // bit 19 is set.
  assign product = sum4 + carry4;
  assign sign = scale[19];
  assign exponent = 10'(scale[18:11]) + 10'sd7 - 10'(leading);

  // A zero plane gives zero even against an infinite scale
  assign zero = (scale[18:11] == 8'd0) | (plane == 8'd0);
  assign infinite = (scale[18:11] == 8'hff) & (plane != 8'd0);

endmodule
