// =====================================================================
// rte_model_pkg.sv
// Reference model of rte_top batches and box test
// =====================================================================

package rte_model_pkg;

  // RP values and exact arithmetic
  typedef logic [19:0] rp_t;
  typedef logic [319:0] wide_t;
  typedef logic signed [321:0] fixed_t;

  localparam rp_t RP_ZERO    = 20'h00000;
  localparam rp_t RP_POS_INF = {1'b0, 8'hFF, 11'h000};
  localparam rp_t RP_NEG_INF = {1'b1, 8'hFF, 11'h000};
  localparam rp_t RP_MAXF    = {1'b0, 8'hFE, 11'h7FF};

  // Fixed point for sums: the least bit is 2^-160, below every fp32 and RP bit
  localparam int FIXED_SHIFT = 160;

  typedef struct packed {
    logic infinite;
    logic negative;
    rp_t  off_lo;
    rp_t  off_hi;
    rp_t  sc_lo;
    rp_t  sc_hi;
  } axis_setup_t;

  // Node memory
  logic [511:0] node_memory [logic [31:0]];

  function automatic int lead_one(wide_t value);
    /* verilator no_inline_task */
    logic [63:0] word;
    int position;
    for (int w = 4; w >= 0; w--) begin
      word = value[w*64 +: 64];
      if (word != 64'd0) begin
        position = 0;
        for (int step = 32; step >= 1; step = step / 2) begin
          if ((word >> step) != 64'd0) begin
            word = word >> step;
            position = position + step;
          end
        end
        return w * 64 + position;
      end
    end
    return -1;
  endfunction

  // Round (-1)^sign * magnitude * 2^exponent to RP, upward when up is set
  function automatic rp_t round_rp(logic sign, wide_t magnitude, int exponent, logic up);
    /* verilator no_inline_task */
    logic away;
    int top;
    int value_exponent;
    wide_t remainder;
    logic [12:0] significand;
    away = sign ? !up : up;
    if (magnitude == '0) begin
      return RP_ZERO;
    end
    top = lead_one(magnitude);
    value_exponent = top + exponent;

    if (value_exponent > 127) begin
      return away ? {sign, 8'hFF, 11'h000} : {sign, 8'hFE, 11'h7FF};
    end
    if (value_exponent < -126) begin
      return away ? {sign, 8'h01, 11'h000} : RP_ZERO;
    end

    if (top >= 11) begin
      significand = 13'(magnitude >> (top - 11));
      remainder = magnitude & ((wide_t'(1) << (top - 11)) - wide_t'(1));
    end else begin
      significand = 13'(magnitude << (11 - top));
      remainder = '0;
    end

    if (away && remainder != '0) begin
      significand = significand + 13'd1;
      if (significand[12]) begin
        significand = 13'h800;
        value_exponent = value_exponent + 1;
      end
      if (value_exponent > 127) begin
        return {sign, 8'hFF, 11'h000};
      end
    end
    return {sign, 8'(value_exponent + 127), significand[10:0]};
  endfunction

  function automatic logic fp32_is_special(logic [31:0] value);
    /* verilator no_inline_task */
    return value[30:23] == 8'hFF;
  endfunction

  // Exact fp32 value as sign, significand and exponent
  function automatic void fp32_parts(logic [31:0] value, output logic sign, output logic [23:0] significand,
                                     output int exponent);
    /* verilator no_inline_task */
    sign = value[31];
    if (value[30:23] == 8'd0) begin
      significand = {1'b0, value[22:0]};
      exponent = -149;
    end else begin
      significand = {1'b1, value[22:0]};
      exponent = int'(value[30:23]) - 150;
    end
  endfunction

  function automatic fixed_t fp32_fixed(logic [31:0] value);
    /* verilator no_inline_task */
    logic sign;
    logic [23:0] significand;
    int exponent;
    fixed_t magnitude;
    fp32_parts(value, sign, significand, exponent);
    magnitude = fixed_t'(significand) <<< (exponent + FIXED_SHIFT);
    return sign ? -magnitude : magnitude;
  endfunction

  function automatic fixed_t rp_fixed(rp_t value);
    /* verilator no_inline_task */
    fixed_t magnitude;
    if (value[18:11] == 8'd0) begin
      return '0;
    end
    magnitude = fixed_t'({1'b1, value[10:0]}) <<< (int'(value[18:11]) - 138 + FIXED_SHIFT);
    return value[19] ? -magnitude : magnitude;
  endfunction

  function automatic rp_t round_fixed(fixed_t value, logic up);
    /* verilator no_inline_task */
    fixed_t magnitude;
    magnitude = value < 0 ? -value : value;
    return round_rp(value < 0, wide_t'(magnitude), -FIXED_SHIFT, up);
  endfunction

  function automatic logic rp_is_inf(rp_t value);
    /* verilator no_inline_task */
    return value[18:11] == 8'hFF;
  endfunction

  // RP times an exact operand (sign, significand, exponent)
  function automatic rp_t rp_mul(rp_t a, logic sign_b, logic [63:0] significand_b, int exponent_b, logic up);
    /* verilator no_inline_task */
    wide_t product;
    if (a[18:11] == 8'd0 || significand_b == 64'd0) begin
      return RP_ZERO;
    end
    if (rp_is_inf(a)) begin
      return {a[19] ^ sign_b, 8'hFF, 11'h000};
    end
    product = wide_t'({1'b1, a[10:0]}) * wide_t'(significand_b);
    return round_rp(a[19] ^ sign_b, product, int'(a[18:11]) - 138 + exponent_b, up);
  endfunction

  function automatic rp_t rp_add(rp_t a, rp_t b, logic up);
    /* verilator no_inline_task */
    if (rp_is_inf(a)) begin
      return a;
    end
    if (rp_is_inf(b)) begin
      return b;
    end
    return round_fixed(rp_fixed(a) + rp_fixed(b), up);
  endfunction

  // Order key: zero is unsigned
  function automatic logic signed [20:0] rp_key(rp_t value);
    /* verilator no_inline_task */
    logic signed [20:0] magnitude;
    magnitude = {2'b00, value[18:0]};
    return value[19] ? -magnitude : magnitude;
  endfunction

  function automatic rp_t rp_max(rp_t a, rp_t b);
    /* verilator no_inline_task */
    return rp_key(a) >= rp_key(b) ? a : b;
  endfunction

  function automatic rp_t rp_min(rp_t a, rp_t b);
    /* verilator no_inline_task */
    return rp_key(a) <= rp_key(b) ? a : b;
  endfunction

  // Per ray and node, one axis
  function automatic axis_setup_t setup_axis(logic [31:0] origin, logic [31:0] inverse, logic [31:0] node_origin,
                                             logic [7:0] scale);
    /* verilator no_inline_task */
    axis_setup_t setup;
    logic sign_v;
    logic [23:0] significand_v;
    int exponent_v;
    fixed_t difference;
    rp_t d_lo;
    rp_t d_hi;
    logic sign_d;
    logic [23:0] unused_significand;
    int unused_exponent;

    setup.infinite = fp32_is_special(inverse);
    setup.negative = inverse[31];
    if (setup.infinite) begin
      sign_v = inverse[31];
      significand_v = 24'd1;
      exponent_v = 0;
    end else begin
      fp32_parts(inverse, sign_v, significand_v, exponent_v);
    end

    difference = fp32_fixed(node_origin) - fp32_fixed(origin);
    d_lo = round_fixed(difference, 1'b0);
    d_hi = round_fixed(difference, 1'b1);

    if (!setup.negative) begin
      setup.off_lo = rp_mul(d_lo, sign_v, 64'(significand_v), exponent_v, 1'b0);
      setup.off_hi = rp_mul(d_hi, sign_v, 64'(significand_v), exponent_v, 1'b1);
    end else begin
      setup.off_lo = rp_mul(d_hi, sign_v, 64'(significand_v), exponent_v, 1'b0);
      setup.off_hi = rp_mul(d_lo, sign_v, 64'(significand_v), exponent_v, 1'b1);
    end

    setup.sc_lo = round_rp(sign_v, wide_t'(significand_v), exponent_v + int'(scale) - 127, 1'b0);
    setup.sc_hi = round_rp(sign_v, wide_t'(significand_v), exponent_v + int'(scale) - 127, 1'b1);
    return setup;
  endfunction

  function automatic rp_t tmax_bound(logic [31:0] tmax);
    /* verilator no_inline_task */
    logic sign;
    logic [23:0] significand;
    int exponent;
    if (fp32_is_special(tmax)) begin
      return tmax[31] ? RP_NEG_INF : RP_POS_INF;
    end
    fp32_parts(tmax, sign, significand, exponent);
    return round_rp(sign, wide_t'(significand), exponent, 1'b1);
  endfunction

  // Slab entry and exit of one axis of one child
  function automatic void slab_bounds(axis_setup_t setup, logic [7:0] low, logic [7:0] high, output rp_t tn,
                                      output rp_t tf);
    /* verilator no_inline_task */
    logic [7:0] near_plane;
    logic [7:0] far_plane;
    rp_t pn;
    rp_t pf;
    near_plane = setup.negative ? high : low;
    far_plane = setup.negative ? low : high;
    pn = rp_mul(setup.sc_lo, 1'b0, 64'(near_plane), 0, 1'b0);
    pf = rp_mul(setup.sc_hi, 1'b0, 64'(far_plane), 0, 1'b1);
    tn = rp_add(setup.off_lo, pn, 1'b0);
    tf = rp_add(setup.off_hi, pf, 1'b1);
  endfunction

  // Per ray and child
  function automatic logic child_hit(axis_setup_t [2:0] axes, rp_t tmax_hi, logic [47:0] planes, logic [1:0] child_type);
    /* verilator no_inline_task */
    rp_t tnear;
    rp_t tfar;
    rp_t tn;
    rp_t tf;
    if (child_type != 2'd1 && child_type != 2'd2) begin
      return 1'b0;
    end
    tnear = RP_ZERO;
    tfar = tmax_hi;
    for (int a = 0; a < 3; a++) begin
      slab_bounds(axes[a], planes[8*a +: 8], planes[24 + 8*a +: 8], tn, tf);
      if (axes[a].infinite) begin
        if (!(rp_key(tn) <= 0 && rp_key(tf) >= 0)) begin
          return 1'b0;
        end
      end else begin
        tnear = rp_max(tnear, tn);
        tfar = rp_min(tfar, tf);
      end
    end
    return rp_key(tnear) <= rp_key(tfar);
  endfunction

  // Slab bounds of one axis of one child for a ray record and a node
  function automatic void ray_slab(logic [255:0] ray, logic [511:0] node, int c, int a, output rp_t tn, output rp_t tf);
    /* verilator no_inline_task */
    axis_setup_t setup;
    setup = setup_axis(ray[32*a +: 32], ray[96 + 32*a +: 32], node[32*a +: 32], node[96 + 8*a +: 8]);
    slab_bounds(setup, node[120 + 48*c + 8*a +: 8], node[144 + 48*c + 8*a +: 8], tn, tf);
  endfunction

  // Four child tests of one ray against one node
  function automatic logic [3:0] node_hits(logic [255:0] ray, logic [511:0] node);
    /* verilator no_inline_task */
    axis_setup_t [2:0] axes;
    rp_t tmax_hi;
    logic [3:0] hits;
    for (int a = 0; a < 3; a++) begin
      axes[a] = setup_axis(ray[32*a +: 32], ray[96 + 32*a +: 32], node[32*a +: 32], node[96 + 8*a +: 8]);
    end
    tmax_hi = tmax_bound(ray[223:192]);
    for (int c = 0; c < 4; c++) begin
      hits[c] = child_hit(axes, tmax_hi, node[120 + 48*c +: 48], node[312 + 2*c +: 2]);
    end
    return hits;
  endfunction

  // Expected outcome of one batch
  class rte_batch;
    int unsigned ray_count;
    logic [31:0] root;
    int unsigned max_visits;
    int unsigned leaf_count;
    int unsigned depth_count;
    int unsigned visit_count;
    longint unsigned tests;
    int unsigned request_total;
    int unsigned leaf_records [logic [63:0]];
    int unsigned depth_records [logic [63:0]];
    int unsigned requests [logic [31:0]];
  endclass

  typedef struct packed {
    logic [31:0] pointer;
    int          level;
    int          first;
    int          count;
  } visit_t;

  function automatic void add_record(ref int unsigned records [logic [63:0]], input logic [63:0] record);
    /* verilator no_inline_task */
    if (records.exists(record)) begin
      records[record] = records[record] + 1;
    end else begin
      records[record] = 1;
    end
  endfunction

  // Traversal of one batch: visits, requests, leaf and depth error records
  function automatic rte_batch model_batch(logic [31:0] root, int unsigned max_visits, const ref logic [255:0] rays [$]);
    rte_batch batch;
    int members [$];
    visit_t work [$];
    visit_t visit;
    visit_t child;
    logic [511:0] node;
    logic [3:0] masks [$];
    logic [1:0] child_type;
    logic [31:0] child_pointer;
    int group_count;
    int child_first;
    int child_count;

    batch = new();
    batch.ray_count = rays.size();
    batch.root = root;
    batch.max_visits = max_visits;
    batch.leaf_count = 0;
    batch.depth_count = 0;
    batch.visit_count = 0;
    batch.tests = 0;
    batch.request_total = 0;

    group_count = (rays.size() + 511) / 512;
    for (int g = 0; g < group_count; g++) begin
      visit.pointer = root;
      visit.level = 0;
      visit.first = members.size();
      for (int k = 512 * g; k < rays.size() && k < 512 * (g + 1); k++) begin
        members.push_back(k);
      end
      visit.count = members.size() - visit.first;
      work.push_back(visit);
    end

    while (work.size() > 0) begin
      visit = work.pop_front();
      batch.visit_count = batch.visit_count + 1;
      batch.request_total = batch.request_total + 1;
      if (batch.requests.exists(visit.pointer)) begin
        batch.requests[visit.pointer] = batch.requests[visit.pointer] + 1;
      end else begin
        batch.requests[visit.pointer] = 1;
      end
      batch.tests = batch.tests + longint'(visit.count);
      node = node_memory.exists(visit.pointer) ? node_memory[visit.pointer] : '0;

      masks.delete();
      for (int r = 0; r < visit.count; r++) begin
        masks.push_back(node_hits(rays[members[visit.first + r]], node));
      end

      for (int c = 0; c < 4; c++) begin
        child_type = node[312 + 2*c +: 2];
        child_pointer = node[320 + 32*c +: 32];
        child_first = members.size();
        child_count = 0;
        for (int r = 0; r < visit.count; r++) begin
          if (masks[r][c]) begin
            if (child_type == 2'd2) begin
              add_record(batch.leaf_records, {4'h1, rays[members[visit.first + r]][251:224], child_pointer});
              batch.leaf_count = batch.leaf_count + 1;
            end else begin
              if (visit.level < 15) begin
                members.push_back(members[visit.first + r]);
              end
              child_count = child_count + 1;
            end
          end
        end
        if (child_type == 2'd1 && child_count > 0) begin
          if (visit.level == 15) begin
            add_record(batch.depth_records, {4'h5, 28'd0, child_pointer});
            batch.depth_count = batch.depth_count + 1;
          end else begin
            child.pointer = child_pointer;
            child.level = visit.level + 1;
            child.first = child_first;
            child.count = child_count;
            work.push_back(child);
          end
        end
      end
    end
    return batch;
  endfunction

  // Effective register values
  function automatic int unsigned batch_size_value(logic [31:0] data);
    /* verilator no_inline_task */
    return (data[11:0] == 12'd0 || data[11:0] > 12'd2048) ? 2048 : int'(data[11:0]);
  endfunction

  function automatic int unsigned max_visits_value(logic [31:0] data);
    /* verilator no_inline_task */
    return (data[2:0] == 3'd0 || data[2:0] > 3'd4) ? 4 : int'(data[2:0]);
  endfunction

endpackage
