// =====================================================================
// fp32_norm.sv
// Normalized significand of an inverse direction
// =====================================================================

module fp32_norm (
  input  logic [31:0]       value,
  output logic              infinite,
  output logic              zero,
  output logic signed [9:0] exponent,
  output logic [23:0]       significand
);

  logic [4:0]  leading;
  logic [23:0] fraction_shifted;

  // Subnormal leading zeros
  always_comb begin
    leading = 5'd0;
    for (int position = 0; position < 23; position++) begin
      if (value[position]) begin
        leading = 5'(23 - position);
      end
    end
  end

  assign fraction_shifted = {1'b0, value[22:0]} << leading;

  // An exponent field of 255 stands for +1 or -1, whatever the fraction
  assign infinite = value[30:23] == 8'hff;
  assign zero = value[30:0] == 31'd0;

  always_comb begin
    if (infinite) begin
      exponent = 10'sd127;
      significand = 24'h800000;
    end else if (value[30:23] == 8'd0) begin
      exponent = 10'sd1 - 10'(leading);
      significand = fraction_shifted;
    end else begin
      exponent = {2'b00, value[30:23]};
      significand = {1'b1, value[22:0]};
    end
  end

endmodule
