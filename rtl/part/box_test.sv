// =====================================================================
// box_test.sv
// One child box test in reduced precision
// =====================================================================

module box_test #(
  parameter int SIDE_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [59:0]       off_lo,
  input  logic [59:0]       off_hi,
  input  logic [59:0]       sc_lo,
  input  logic [59:0]       sc_hi,
  input  logic [2:0]        inf,
  input  logic [2:0]        neg,
  input  logic [19:0]       tmax_hi,
  input  logic [47:0]       planes,
  input  logic [1:0]        ctype,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic              hit,
  output logic [SIDE_W-1:0] out_side
);

  // Order key, zero is 20'h0 only
  function automatic logic [19:0] order_key(logic [19:0] value);
    order_key = value[19] ? {1'b0, ~value[18:0]} : {1'b1, value[18:0]};
  endfunction

  // Unsigned a <= b as a tree of bit groups, each group giving less and equal
  function automatic logic at_most(logic [19:0] a, logic [19:0] b);
    logic [31:0] less;
    logic [31:0] same;
    less = {12'd0, ~a & b};
    same = {12'hfff, ~(a ^ b)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int group = 0; group < 32; group = group + 2 * width) begin
        less[group] = less[group + width] | (same[group + width] & less[group]);
        same[group] = same[group + width] & same[group];
      end
    end
    at_most = less[0] | same[0];
  endfunction

  // =====================================================================
  // Stage 1: plane distances before normalization
  // =====================================================================

  // Index 0 to 2 are the near planes, 3 to 5 the far planes
  logic [7:0]        plane [6];
  logic [19:0]       scale [6];
  logic              product_sign [6];
  logic signed [9:0] product_exponent [6];
  logic [2:0]        product_leading [6];
  logic [19:0]       product [6];
  logic              product_zero [6];
  logic              product_infinite [6];

  for (genvar axis = 0; axis < 3; axis++) begin : g_planes
    assign plane[axis] = neg[axis] ? planes[8 * axis + 24 +: 8] : planes[8 * axis +: 8];
    assign plane[axis + 3] = neg[axis] ? planes[8 * axis +: 8] : planes[8 * axis + 24 +: 8];
    assign scale[axis] = sc_lo[20 * axis +: 20];
    assign scale[axis + 3] = sc_hi[20 * axis +: 20];
  end

  for (genvar index = 0; index < 6; index++) begin : g_stage1
    rp_plane u_plane (
      .plane    (plane[index]),
      .scale    (scale[index]),
      .sign     (product_sign[index]),
      .exponent (product_exponent[index]),
      .leading  (product_leading[index]),
      .product  (product[index]),
      .zero     (product_zero[index]),
      .infinite (product_infinite[index])
    );
  end

  logic              valid1;
  logic [SIDE_W-1:0] side1;
  logic              child1;
  logic [2:0]        infinite1;
  logic [19:0]       tmax1;
  logic              product_sign1 [6];
  logic signed [9:0] product_exponent1 [6];
  logic [2:0]        product_leading1 [6];
  logic [19:0]       product1 [6];
  logic              product_zero1 [6];
  logic              product_infinite1 [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  // Empty and reserved children never hit
  always_ff @(posedge clk) begin
    side1 <= in_side;
    child1 <= ctype[0] ^ ctype[1];
    infinite1 <= inf;
    tmax1 <= tmax_hi;
    for (int index = 0; index < 6; index++) begin
      product_sign1[index] <= product_sign[index];
      product_exponent1[index] <= product_exponent[index];
      product_leading1[index] <= product_leading[index];
      product1[index] <= product[index];
      product_zero1[index] <= product_zero[index];
      product_infinite1[index] <= product_infinite[index];
    end
  end

  // =====================================================================
  // Stage 2: rounded plane distances, offsets arrive
  // =====================================================================

  logic [19:0]       product_normalized [6];
  logic signed [9:0] distance_exponent [6];
  logic [11:0]       distance_significand [6];
  logic              distance_inexact [6];
  logic [19:0]       distance_rounded [6];
  logic [19:0]       distance [6];

  for (genvar index = 0; index < 6; index++) begin : g_stage2
    assign product_normalized[index] = product1[index] << product_leading1[index];
    assign distance_exponent[index] = product_exponent1[index] + 10'(product_normalized[index][19]);
    assign distance_significand[index] = product_normalized[index][19] ? product_normalized[index][19:8] : product_normalized[index][18:7];
    assign distance_inexact[index] = product_normalized[index][19] ? (|product_normalized[index][7:0]) : (|product_normalized[index][6:0]);

    rp_round u_round (
      .sign        (product_sign1[index]),
      .exponent    (distance_exponent[index]),
      .significand (distance_significand[index]),
      .inexact     (distance_inexact[index]),
      .up          ((index >= 3) ^ product_sign1[index]),
      .zero        (product_zero1[index]),
      .result      (distance_rounded[index])
    );

    assign distance[index] = product_infinite1[index] ? {product_sign1[index], 8'hff, 11'd0} : distance_rounded[index];
  end

  logic              valid2;
  logic [SIDE_W-1:0] side2;
  logic              child2;
  logic [2:0]        infinite2;
  logic [19:0]       tmax2;
  logic [19:0]       distance2 [6];
  logic [19:0]       offset2 [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    side2 <= side1;
    child2 <= child1;
    infinite2 <= infinite1;
    tmax2 <= tmax1;
    for (int axis = 0; axis < 3; axis++) begin
      offset2[axis] <= off_lo[20 * axis +: 20];
      offset2[axis + 3] <= off_hi[20 * axis +: 20];
    end
    for (int index = 0; index < 6; index++) begin
      distance2[index] <= distance[index];
    end
  end

  // =====================================================================
  // Stage 3: aligned slab entry and exit operands
  // =====================================================================

  logic        sum_sign [6];
  logic [7:0]  sum_exponent [6];
  logic        sum_subtract [6];
  logic [13:0] larger_window [6];
  logic [13:0] smaller_window [6];
  logic        equal_borrow [6];
  logic [11:0] equal_difference [6];
  logic        sum_infinite [6];

  for (genvar index = 0; index < 6; index++) begin : g_stage3
    rp_align u_align (
      .augend           (offset2[index]),
      .addend           (distance2[index]),
      .round_up         (index >= 3),
      .sign             (sum_sign[index]),
      .exponent         (sum_exponent[index]),
      .subtract         (sum_subtract[index]),
      .larger_window    (larger_window[index]),
      .smaller_window   (smaller_window[index]),
      .equal_borrow     (equal_borrow[index]),
      .equal_difference (equal_difference[index]),
      .infinite         (sum_infinite[index])
    );
  end

  logic              valid3;
  logic [SIDE_W-1:0] side3;
  logic              child3;
  logic [2:0]        infinite3;
  logic [19:0]       tmax3;
  logic              sum_sign3 [6];
  logic [7:0]        sum_exponent3 [6];
  logic              sum_subtract3 [6];
  logic [13:0]       larger_window3 [6];
  logic [13:0]       smaller_window3 [6];
  logic              equal_borrow3 [6];
  logic [11:0]       equal_difference3 [6];
  logic              sum_infinite3 [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    side3 <= side2;
    child3 <= child2;
    infinite3 <= infinite2;
    tmax3 <= tmax2;
    for (int index = 0; index < 6; index++) begin
      sum_sign3[index] <= sum_sign[index];
      sum_exponent3[index] <= sum_exponent[index];
      sum_subtract3[index] <= sum_subtract[index];
      larger_window3[index] <= larger_window[index];
      smaller_window3[index] <= smaller_window[index];
      equal_borrow3[index] <= equal_borrow[index];
      equal_difference3[index] <= equal_difference[index];
      sum_infinite3[index] <= sum_infinite[index];
    end
  end

  // =====================================================================
  // Stage 4: slab entry and exit sums before normalization
  // =====================================================================

  logic [14:0] sum_total [6];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      if (equal_borrow3[index]) begin
        sum_total[index] = {1'b0, equal_difference3[index], 2'b00};
      end else if (sum_subtract3[index]) begin
        sum_total[index] = {1'b0, larger_window3[index]} - {1'b0, smaller_window3[index]};
      end else begin
        sum_total[index] = {1'b0, larger_window3[index]} + {1'b0, smaller_window3[index]};
      end
    end
  end

  logic              valid4;
  logic [SIDE_W-1:0] side4;
  logic              child4;
  logic [2:0]        infinite4;
  logic [19:0]       tmax4;
  logic              sum_sign4 [6];
  logic [7:0]        sum_exponent4 [6];
  logic [14:0]       sum_total4 [6];
  logic              sum_infinite4 [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    side4 <= side3;
    child4 <= child3;
    infinite4 <= infinite3;
    tmax4 <= tmax3;
    for (int index = 0; index < 6; index++) begin
      sum_sign4[index] <= sum_sign3[index];
      sum_exponent4[index] <= sum_exponent3[index];
      sum_total4[index] <= sum_total[index];
      sum_infinite4[index] <= sum_infinite3[index];
    end
  end

  // =====================================================================
  // Stage 5: rounded slab entry and exit
  // =====================================================================

  logic signed [9:0] normal_exponent [6];
  logic [11:0]       normal_significand [6];
  logic              normal_inexact [6];
  logic              normal_zero [6];
  logic [19:0]       rounded [6];
  logic [19:0]       bound [6];

  for (genvar index = 0; index < 6; index++) begin : g_stage5
    rp_normalize #(
      .WIDTH (15)
    ) u_normalize (
      .total       (sum_total4[index]),
      .base        (10'(sum_exponent4[index]) + 10'sd1),
      .leading     (),
      .exponent    (normal_exponent[index]),
      .significand (normal_significand[index]),
      .inexact     (normal_inexact[index]),
      .zero        (normal_zero[index])
    );

    rp_round u_round (
      .sign        (sum_sign4[index]),
      .exponent    (normal_exponent[index]),
      .significand (normal_significand[index]),
      .inexact     (normal_inexact[index]),
      .up          ((index >= 3) ^ sum_sign4[index]),
      .zero        (normal_zero[index]),
      .result      (rounded[index])
    );

    assign bound[index] = sum_infinite4[index] ? {sum_sign4[index], 8'hff, 11'd0} : rounded[index];
  end

  logic              valid5;
  logic [SIDE_W-1:0] side5;
  logic              child5;
  logic [2:0]        infinite5;
  logic [19:0]       tmax5;
  logic [19:0]       entry5 [3];
  logic [19:0]       exit5 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    side5 <= side4;
    child5 <= child4;
    infinite5 <= infinite4;
    tmax5 <= tmax4;
    for (int axis = 0; axis < 3; axis++) begin
      entry5[axis] <= bound[axis];
      exit5[axis] <= bound[axis + 3];
    end
  end

  // =====================================================================
  // Stage 6: interval test
  // =====================================================================

  // max(0, entries) <= min(t-max, exits) holds exactly when every member of
  // the first set is at most every member of the second, so all pairs are
  // compared at once. An infinite axis compares its own pair against zero.
  logic [2:0] exit_positive;
  logic [2:0] entry_admitted;
  logic [2:0] entry_before_tmax;
  logic [2:0] entry_before_exit [3];
  logic [2:0] axis_pass;
  logic       hit_next;

  for (genvar axis = 0; axis < 3; axis++) begin : g_stage6
    assign exit_positive[axis] = ~exit5[axis][19];
    assign entry_admitted[axis] = entry5[axis][19] | (entry5[axis] == 20'h0);
    assign entry_before_tmax[axis] = at_most(order_key(entry5[axis]), order_key(tmax5));

    for (genvar other = 0; other < 3; other++) begin : g_pair
      assign entry_before_exit[axis][other] = infinite5[other] | at_most(order_key(entry5[axis]), order_key(exit5[other]));
    end

    assign axis_pass[axis] = exit_positive[axis] & (infinite5[axis] ? entry_admitted[axis] : (entry_before_tmax[axis] & (&entry_before_exit[axis])));
  end

  assign hit_next = child5 & ~tmax5[19] & (&axis_pass);

  logic              valid6;
  logic [SIDE_W-1:0] side6;
  logic              hit6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    side6 <= side5;
    hit6 <= hit_next;
  end

  assign out_valid = valid6;
  assign out_side = side6;
  assign hit = hit6;

endmodule
