// =====================================================================
// box_setup.sv
// Per ray and node RP bounds of the box test
// =====================================================================

module box_setup #(
  parameter int SIDE_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [95:0]       ray_origin,
  input  logic [95:0]       ray_inv,
  input  logic [31:0]       ray_tmax,
  input  logic [95:0]       node_origin,
  input  logic [23:0]       node_scale,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic [59:0]       off_lo,
  output logic [59:0]       off_hi,
  output logic [59:0]       sc_lo,
  output logic [59:0]       sc_hi,
  output logic [2:0]        inf,
  output logic [2:0]        neg,
  output logic [19:0]       tmax_hi,
  output logic [SIDE_W-1:0] out_side
);

  // =====================================================================
  // Stage 1: aligned differences, normalized directions
  // =====================================================================

  logic              difference_sign [3];
  logic [7:0]        difference_exponent [3];
  logic [25:0]       difference_total [3];
  logic              direction_infinite [3];
  logic              direction_zero [3];
  logic signed [9:0] direction_exponent [3];
  logic [23:0]       direction_significand [3];
  logic signed [9:0] scaled_exponent [3];
  logic [19:0]       tmax_rounded;
  logic              tmax_infinite;
  logic              tmax_subnormal;
  logic              tmax_zero;
  logic [19:0]       tmax_next;

  for (genvar axis = 0; axis < 3; axis++) begin : g_stage1
    fp32_sub u_difference (
      .minuend    (node_origin[32 * axis +: 32]),
      .subtrahend (ray_origin[32 * axis +: 32]),
      .sign       (difference_sign[axis]),
      .exponent   (difference_exponent[axis]),
      .total      (difference_total[axis])
    );

    fp32_norm u_direction (
      .value       (ray_inv[32 * axis +: 32]),
      .infinite    (direction_infinite[axis]),
      .zero        (direction_zero[axis]),
      .exponent    (direction_exponent[axis]),
      .significand (direction_significand[axis])
    );

    // Scale 2^(e - 127) times the direction
    assign scaled_exponent[axis] = direction_exponent[axis] + 10'(node_scale[8 * axis +: 8]) - 10'sd127;
  end

  // t-max rounded up, subnormals below the least normal
  assign tmax_infinite = ray_tmax[30:23] == 8'hff;
  assign tmax_zero = ray_tmax[30:0] == 31'd0;
  assign tmax_subnormal = (ray_tmax[30:23] == 8'd0) & ~tmax_zero;

  rp_round u_round_tmax (
    .sign        (ray_tmax[31]),
    .exponent    (tmax_subnormal ? 10'sd0 : {2'b00, ray_tmax[30:23]}),
    .significand ({1'b1, ray_tmax[22:12]}),
    .inexact     (|ray_tmax[11:0]),
    .up          (~ray_tmax[31]),
    .zero        (tmax_zero),
    .result      (tmax_rounded)
  );

  assign tmax_next = tmax_infinite ? {ray_tmax[31], 8'hff, 11'd0} : tmax_rounded;

  // =====================================================================
  // Stage 1 registers
  // =====================================================================

  logic              valid1;
  logic [SIDE_W-1:0] side1;
  logic [19:0]       tmax1;
  logic              difference_sign1 [3];
  logic [7:0]        difference_exponent1 [3];
  logic [25:0]       difference_total1 [3];
  logic              direction_sign1 [3];
  logic              direction_infinite1 [3];
  logic              direction_zero1 [3];
  logic signed [9:0] direction_exponent1 [3];
  logic [23:0]       direction_significand1 [3];
  logic signed [9:0] scaled_exponent1 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    side1 <= in_side;
    tmax1 <= tmax_next;
    for (int axis = 0; axis < 3; axis++) begin
      difference_sign1[axis] <= difference_sign[axis];
      difference_exponent1[axis] <= difference_exponent[axis];
      difference_total1[axis] <= difference_total[axis];
      direction_sign1[axis] <= ray_inv[32 * axis + 31];
      direction_infinite1[axis] <= direction_infinite[axis];
      direction_zero1[axis] <= direction_zero[axis];
      direction_exponent1[axis] <= direction_exponent[axis];
      direction_significand1[axis] <= direction_significand[axis];
      scaled_exponent1[axis] <= scaled_exponent[axis];
    end
  end

  // =====================================================================
  // Stage 2: normalized differences and scaled directions
  // =====================================================================

  logic [4:0]        difference_leading [3];
  logic signed [9:0] difference_exponent_normalized [3];
  logic [11:0]       difference_significand [3];
  logic              difference_inexact [3];
  logic              difference_zero [3];
  logic              difference_tiny [3];
  logic              difference_huge [3];
  logic [19:0]       scaled_low [3];
  logic [19:0]       scaled_high [3];
  logic [4:0]        direction_trailing [3];

  // Trailing zeros of the direction for the sticky bits of the offsets
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      direction_trailing[axis] = 5'd23;
      for (int position = 22; position >= 0; position--) begin
        if (direction_significand1[axis][position]) begin
          direction_trailing[axis] = 5'(position);
        end
      end
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_stage2
    rp_normalize #(
      .WIDTH (26)
    ) u_normalize (
      .total       (difference_total1[axis]),
      .base        (10'(difference_exponent1[axis]) + 10'sd1),
      .leading     (difference_leading[axis]),
      .exponent    (difference_exponent_normalized[axis]),
      .significand (difference_significand[axis]),
      .inexact     (difference_inexact[axis]),
      .zero        (difference_zero[axis])
    );

    // Range checks from the leading zeros and the raw total, beside the
    // normalizing shifter. Only a total at exponent 253 to 255 with at most
    // two leading zeros can leave the range upward.
    assign difference_tiny[axis] = ~difference_zero[axis] & (8'(difference_leading[axis]) > difference_exponent1[axis]);
    assign difference_huge[axis] = ((difference_exponent1[axis] == 8'd254) & difference_total1[axis][25])
                                 | ((difference_exponent1[axis] == 8'd255) & (|difference_total1[axis][25:24]))
                                 | ((difference_exponent1[axis] == 8'd253) & difference_total1[axis][25] & (&difference_total1[axis][24:14]) & (|difference_total1[axis][13:0]))
                                 | ((difference_exponent1[axis] == 8'd254) & (difference_total1[axis][25:24] == 2'b01) & (&difference_total1[axis][23:13]) & (|difference_total1[axis][12:0]))
                                 | ((difference_exponent1[axis] == 8'd255) & (difference_total1[axis][25:23] == 3'b001) & (&difference_total1[axis][22:12]) & (|difference_total1[axis][11:0]));

    rp_round u_round_scaled_low (
      .sign        (direction_sign1[axis]),
      .exponent    (scaled_exponent1[axis]),
      .significand (direction_significand1[axis][23:12]),
      .inexact     (|direction_significand1[axis][11:0]),
      .up          (direction_sign1[axis]),
      .zero        (direction_zero1[axis]),
      .result      (scaled_low[axis])
    );

    rp_round u_round_scaled_high (
      .sign        (direction_sign1[axis]),
      .exponent    (scaled_exponent1[axis]),
      .significand (direction_significand1[axis][23:12]),
      .inexact     (|direction_significand1[axis][11:0]),
      .up          (~direction_sign1[axis]),
      .zero        (direction_zero1[axis]),
      .result      (scaled_high[axis])
    );
  end

  // =====================================================================
  // Stage 2 registers
  // =====================================================================

  logic              valid2;
  logic [SIDE_W-1:0] side2;
  logic [19:0]       tmax2;
  logic [59:0]       scaled_low2;
  logic [59:0]       scaled_high2;
  logic [2:0]        infinite2;
  logic [2:0]        negative2;
  logic              difference_sign2 [3];
  logic [7:0]        difference_exponent2 [3];
  logic [11:0]       difference_significand2 [3];
  logic              difference_inexact2 [3];
  logic              low_zero2 [3];
  logic              high_zero2 [3];
  logic              high_infinite2 [3];
  logic              direction_sign2 [3];
  logic              direction_zero2 [3];
  logic signed [9:0] direction_exponent2 [3];
  logic [23:0]       direction_significand2 [3];
  logic [4:0]        direction_trailing2 [3];
  logic [25:0]       direction_triple2 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  // A difference below 2^-126 has bounds 0 and the least normal, and one above
  // MAXF has bounds MAXF and infinity. Both are loaded here as the operand of
  // the upper bound so that the multiplier needs no late select.
  always_ff @(posedge clk) begin
    side2 <= side1;
    tmax2 <= tmax1;
    for (int axis = 0; axis < 3; axis++) begin
      scaled_low2[20 * axis +: 20] <= scaled_low[axis];
      scaled_high2[20 * axis +: 20] <= scaled_high[axis];
      infinite2[axis] <= direction_infinite1[axis];
      negative2[axis] <= direction_sign1[axis];
      difference_sign2[axis] <= difference_sign1[axis];
      difference_inexact2[axis] <= difference_inexact[axis] & ~difference_tiny[axis] & ~difference_huge[axis];
      low_zero2[axis] <= difference_zero[axis] | difference_tiny[axis];
      high_zero2[axis] <= difference_zero[axis];
      high_infinite2[axis] <= difference_huge[axis];
      if (difference_tiny[axis]) begin
        difference_exponent2[axis] <= 8'd1;
        difference_significand2[axis] <= 12'h800;
      end else if (difference_huge[axis]) begin
        difference_exponent2[axis] <= 8'd254;
        difference_significand2[axis] <= 12'hfff;
      end else begin
        difference_exponent2[axis] <= difference_exponent_normalized[axis][7:0];
        difference_significand2[axis] <= difference_significand[axis];
      end
      direction_sign2[axis] <= direction_sign1[axis];
      direction_zero2[axis] <= direction_zero1[axis];
      direction_exponent2[axis] <= direction_exponent1[axis];
      direction_significand2[axis] <= direction_significand1[axis];
      direction_trailing2[axis] <= direction_trailing[axis];
      direction_triple2[axis] <= {1'b0, direction_significand1[axis], 1'b0} + {2'b00, direction_significand1[axis]};
    end
  end

  assign out_valid = valid2;
  assign out_side = side2;
  assign tmax_hi = tmax2;
  assign sc_lo = scaled_low2;
  assign sc_hi = scaled_high2;
  assign inf = infinite2;
  assign neg = negative2;

  // =====================================================================
  // Stage 3: offsets
  // =====================================================================

  logic [19:0] offset_low [3];
  logic [19:0] offset_high [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_stage3
    rp_offset u_offset (
      .difference_sign        (difference_sign2[axis]),
      .difference_exponent    (difference_exponent2[axis]),
      .difference_significand (difference_significand2[axis]),
      .difference_inexact     (difference_inexact2[axis]),
      .low_zero               (low_zero2[axis]),
      .high_zero              (high_zero2[axis]),
      .high_infinite          (high_infinite2[axis]),
      .direction_sign         (direction_sign2[axis]),
      .direction_zero         (direction_zero2[axis]),
      .direction_exponent     (direction_exponent2[axis]),
      .direction_significand  (direction_significand2[axis]),
      .direction_trailing     (direction_trailing2[axis]),
      .direction_triple       (direction_triple2[axis]),
      .offset_low             (offset_low[axis]),
      .offset_high            (offset_high[axis])
    );
  end

  // =====================================================================
  // Stage 3 registers
  // =====================================================================

  logic [59:0] offset_low3;
  logic [59:0] offset_high3;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      offset_low3[20 * axis +: 20] <= offset_low[axis];
      offset_high3[20 * axis +: 20] <= offset_high[axis];
    end
  end

  assign off_lo = offset_low3;
  assign off_hi = offset_high3;

endmodule
