// =====================================================================
// rte_scene_pkg.sv
// Trees and ray records for the testbench
// =====================================================================

package rte_scene_pkg;

  import rte_model_pkg::*;

  localparam logic [31:0] FP_POS_INF = 32'h7F80_0000;
  localparam logic [31:0] FP_NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] FP_POS_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP_NEG_NAN = 32'hFFA0_0001;
  localparam logic [31:0] FP_ONE     = 32'h3F80_0000;

  // Child types
  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] INTERNAL = 2'd1;
  localparam logic [1:0] LEAF     = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  typedef logic [2:0][7:0] plane_set_t;

  // Node under construction
  typedef struct packed {
    logic [3:0][31:0] pointers;
    logic [3:0][1:0]  types;
    logic [3:0][47:0] planes;
    logic [2:0][7:0]  scale;
    logic [2:0][31:0] origin;
  } node_t;

  logic [31:0] next_node  = 32'h0001_0000;
  logic [31:0] leaf_count = 32'd0;

  function automatic real power_of_two(int exponent);
    /* verilator no_inline_task */
    real value;
    value = 1.0;
    for (int i = 0; i < exponent; i++) begin
      value = value * 2.0;
    end
    for (int i = 0; i > exponent; i--) begin
      value = value / 2.0;
    end
    return value;
  endfunction

  // Nearest fp32 of a real, for normal values and zero
  function automatic logic [31:0] fp(real value);
    /* verilator no_inline_task */
    logic [63:0] bits;
    logic [24:0] significand;
    int exponent;
    logic round_bit;
    logic sticky;
    bits = $realtobits(value);
    if (bits[62:0] == 63'd0) begin
      return {bits[63], 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    significand = {2'b01, bits[51:29]};
    round_bit = bits[28];
    sticky = bits[27:0] != 28'd0;
    if (round_bit && (sticky || significand[0])) begin
      significand = significand + 25'd1;
      if (significand[24]) begin
        significand = significand >> 1;
        exponent = exponent + 1;
      end
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    return {bits[63], 8'(exponent), significand[22:0]};
  endfunction

  // Exact real of a finite fp32
  function automatic real real_of(logic [31:0] bits);
    /* verilator no_inline_task */
    real magnitude;
    if (bits[30:23] == 8'd0) begin
      magnitude = real'(bits[22:0]) * power_of_two(-149);
    end else begin
      magnitude = real'({1'b1, bits[22:0]}) * power_of_two(int'(bits[30:23]) - 150);
    end
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] new_pointer();
    logic [31:0] pointer;
    pointer = next_node;
    next_node = next_node + 32'd64;
    return pointer;
  endfunction

  // Leaf pointers are returned as they stand, so they are spread over all
  // 32 bits: an odd multiplier keeps them distinct and sets every bit of
  // the node buffer's pointer fields within a few leaves.
  function automatic logic [31:0] new_leaf();
    leaf_count = leaf_count + 32'd1;
    return leaf_count * 32'h9E37_79B1;
  endfunction

  function automatic logic [47:0] planes_of(plane_set_t low, plane_set_t high);
    /* verilator no_inline_task */
    return {high[2], high[1], high[0], low[2], low[1], low[0]};
  endfunction

  function automatic logic [511:0] node_word(node_t node);
    /* verilator no_inline_task */
    return {64'd0, node};
  endfunction

  function automatic node_t empty_node(logic [31:0] x, logic [31:0] y, logic [31:0] z, logic [7:0] scale);
    /* verilator no_inline_task */
    node_t node;
    node = '0;
    node.origin[0] = x;
    node.origin[1] = y;
    node.origin[2] = z;
    node.scale[0] = scale;
    node.scale[1] = scale;
    node.scale[2] = scale;
    return node;
  endfunction

  function automatic void set_child(ref node_t node, input int c, input logic [1:0] child_type, input logic [31:0] pointer,
                                    input plane_set_t low, input plane_set_t high);
    /* verilator no_inline_task */
    node.types[c] = child_type;
    node.pointers[c] = pointer;
    node.planes[c] = planes_of(low, high);
  endfunction

  function automatic logic [255:0] ray_word(logic [31:0] ox, logic [31:0] oy, logic [31:0] oz, logic [31:0] ix,
                                            logic [31:0] iy, logic [31:0] iz, logic [31:0] tmax, logic [27:0] id);
    /* verilator no_inline_task */
    return {4'h1, id, tmax, iz, iy, ix, oz, oy, ox};
  endfunction

  function automatic logic [255:0] ray_towards(real ox, real oy, real oz, real dx, real dy, real dz, logic [31:0] tmax,
                                               logic [27:0] id);
    /* verilator no_inline_task */
    logic [31:0] inverse [3];
    real direction [3];
    direction[0] = dx;
    direction[1] = dy;
    direction[2] = dz;
    for (int a = 0; a < 3; a++) begin
      if (direction[a] == 0.0) begin
        inverse[a] = FP_POS_INF;
      end else begin
        inverse[a] = fp(1.0 / direction[a]);
      end
    end
    return ray_word(fp(ox), fp(oy), fp(oz), inverse[0], inverse[1], inverse[2], tmax, id);
  endfunction

  function automatic logic [255:0] register_write(logic [7:0] address, logic [31:0] data);
    /* verilator no_inline_task */
    return {4'h2, 212'd0, address, data};
  endfunction

  function automatic logic [255:0] batch_end();
    /* verilator no_inline_task */
    return {4'h3, 252'd0};
  endfunction

  function automatic logic [255:0] status_request();
    /* verilator no_inline_task */
    return {4'h4, 252'd0};
  endfunction

  function automatic real uniform(real low, real high);
    /* verilator no_inline_task */
    return low + (high - low) * real'($urandom_range(1000000)) / 1000000.0;
  endfunction

  // Smallest scale exponent e with 255 * 2^(e - 127) >= extent
  function automatic logic [7:0] scale_for(real extent);
    /* verilator no_inline_task */
    int e;
    e = 100;
    while (255.0 * (power_of_two(e - 127)) < extent) begin
      e = e + 1;
    end
    return 8'(e);
  endfunction

  function automatic logic [7:0] plane_down(real offset, real scale);
    /* verilator no_inline_task */
    real q;
    q = offset / scale;
    if (q <= 0.0) begin
      return 8'd0;
    end
    if (q >= 255.0) begin
      return 8'd255;
    end
    return 8'($floor(q));
  endfunction

  function automatic logic [7:0] plane_up(real offset, real scale);
    /* verilator no_inline_task */
    real q;
    q = offset / scale;
    if (q <= 0.0) begin
      return 8'd0;
    end
    if (q >= 255.0) begin
      return 8'd255;
    end
    return 8'($ceil(q));
  endfunction

  // ===================================================================
  // Quadtree scene over x, y in [0, 128), z in [64, 96]
  // ===================================================================

  // Children of a level-(depth - 1) node are leaves; empty_percent of deeper children are empty
  function automatic logic [31:0] build_quadtree(int depth, int empty_percent, real extent);
    logic [31:0] root;
    logic [31:0] work_pointer [$];
    real work_x [$];
    real work_y [$];
    real work_size [$];
    int work_level [$];
    logic [31:0] pointer;
    real x0;
    real y0;
    real size;
    int level;
    node_t node;
    real scale_xy;
    real scale_z;
    plane_set_t low;
    plane_set_t high;
    logic [1:0] child_type;
    logic [31:0] child_pointer;
    real cx;
    real cy;
    real half;

    root = new_pointer();
    work_pointer.push_back(root);
    work_x.push_back(0.0);
    work_y.push_back(0.0);
    work_size.push_back(extent);
    work_level.push_back(0);

    while (work_pointer.size() > 0) begin
      pointer = work_pointer.pop_front();
      x0 = work_x.pop_front();
      y0 = work_y.pop_front();
      size = work_size.pop_front();
      level = work_level.pop_front();
      node = empty_node(fp(x0), fp(y0), fp(64.0), scale_for(size));
      node.scale[2] = scale_for(32.0);
      scale_xy = power_of_two(int'(node.scale[0]) - 127);
      scale_z = power_of_two(int'(node.scale[2]) - 127);
      half = size / 2.0;
      for (int c = 0; c < 4; c++) begin
        cx = x0 + half * real'(c % 2);
        cy = y0 + half * real'(c / 2);
        low[0] = plane_down(cx - x0, scale_xy);
        low[1] = plane_down(cy - y0, scale_xy);
        low[2] = plane_down(uniform(0.0, 4.0), scale_z);
        high[0] = plane_up(cx + half - x0, scale_xy);
        high[1] = plane_up(cy + half - y0, scale_xy);
        high[2] = plane_up(uniform(28.0, 32.0), scale_z);
        if (level > 1 && int'($urandom_range(99)) < empty_percent) begin
          child_type = EMPTY;
          child_pointer = 32'd0;
        end else if (level == depth - 1) begin
          child_type = LEAF;
          child_pointer = new_leaf();
        end else begin
          child_type = INTERNAL;
          child_pointer = new_pointer();
          work_pointer.push_back(child_pointer);
          work_x.push_back(cx);
          work_y.push_back(cy);
          work_size.push_back(half);
          work_level.push_back(level + 1);
        end
        set_child(node, c, child_type, child_pointer, low, high);
      end
      node_memory[pointer] = node_word(node);
    end
    return root;
  endfunction

  // Camera rays through a tile of the quadtree scene, rows of 64 pixels
  function automatic void camera_rays(ref logic [255:0] rays [$], input int count, input real tile_x, input real tile_y,
                                      input real pixel, input logic [27:0] first_id);
    /* verilator no_inline_task */
    real ox;
    real oy;
    real oz;
    real tx;
    real ty;
    logic [31:0] tmax;
    for (int k = 0; k < count; k++) begin
      ox = tile_x + 2.0 + uniform(-0.01, 0.01);
      oy = tile_y + 1.0 + uniform(-0.01, 0.01);
      oz = -400.0;
      tx = tile_x + pixel * (real'(k % 64) + 0.5);
      ty = tile_y + pixel * (real'(k / 64) + 0.5);
      tmax = (k % 5 == 0) ? FP_POS_INF : fp(1.0e6);
      rays.push_back(ray_towards(ox, oy, oz, tx - ox, ty - oy, 80.0 - oz, tmax, first_id + 28'(k)));
    end
  endfunction

  // Eight rays a pixel in a cone around +z, short t-max, pixel after pixel
  function automatic void stride8_rays(ref logic [255:0] rays [$], input int count, input real tile_x, input real tile_y,
                                       input logic [27:0] first_id);
    /* verilator no_inline_task */
    real ox;
    real oy;
    real angle;
    real spread;
    int pixel;
    for (int k = 0; k < count; k++) begin
      pixel = k / 8;
      ox = tile_x + 0.25 * (real'(pixel % 16) + 0.5);
      oy = tile_y + 0.25 * (real'(pixel / 16) + 0.5);
      angle = 0.785398 * real'(k % 8);
      spread = uniform(0.2, 0.9);
      rays.push_back(ray_towards(ox, oy, 60.0, spread * $cos(angle), spread * $sin(angle), 1.0, fp(16.0),
                                 first_id + 28'(k)));
    end
  endfunction

  // ===================================================================
  // Spine tree: every ray passes 2 or 4 internal children at each level
  // ===================================================================

  // Nodes span [0, 1) on every axis with scale 2^-8, rays start at z = -1
  localparam logic [7:0] UNIT_SCALE = 8'd119;

  // Only the side children set in sides are made, so a sparse set fills
  // chosen list banks while the others stay free. A side child set in
  // narrow spans only x from 0.5 to 1.
  function automatic logic [31:0] build_spine(int width, int levels, logic [3:0] sides = 4'b1111,
                                              logic [3:0] narrow = 4'b0000);
    logic [31:0] spine [$];
    logic [31:0] side;
    node_t node;
    node_t side_node;
    plane_set_t full_low;
    plane_set_t full_high;
    plane_set_t half_low;
    plane_set_t leaf_high;

    full_low = '0;
    full_high = {8'd255, 8'd255, 8'd255};
    half_low = {8'd0, 8'd0, 8'd128};
    leaf_high = {8'd255, 8'd255, 8'd31};
    for (int level = 0; level < levels; level++) begin
      spine.push_back(new_pointer());
    end

    for (int level = 0; level < levels; level++) begin
      node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
      if (level == levels - 1) begin
        for (int c = 0; c < width; c++) begin
          set_child(node, c, LEAF, new_leaf(), full_low, leaf_high);
        end
      end else begin
        set_child(node, 0, INTERNAL, spine[level + 1], full_low, full_high);
        for (int c = 1; c < width; c++) begin
          if (!sides[c]) begin
            continue;
          end
          side = new_pointer();
          set_child(node, c, INTERNAL, side, narrow[c] ? half_low : full_low, full_high);
          side_node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
          set_child(side_node, 0, LEAF, new_leaf(), full_low, leaf_high);
          set_child(side_node, 1, RESERVED, new_leaf(), full_low, full_high);
          node_memory[side] = node_word(side_node);
        end
      end
      node_memory[spine[level]] = node_word(node);
    end
    return spine[0];
  endfunction

  function automatic logic [31:0] infinite_encoding();
    /* verilator no_inline_task */
    case ($urandom_range(3))
      0: return FP_POS_INF;
      1: return FP_NEG_INF;
      2: return FP_POS_NAN;
      default: return FP_NEG_NAN;
    endcase
  endfunction

  // Rays parallel to z through the unit square, with every infinite encoding.
  // Only the first entering rays of each root group enter the square, so a
  // small count keeps every partition on every list at a fraction of the
  // tests. The others pass beside it and leave at the root.
  function automatic void unit_rays(ref logic [255:0] rays [$], input int count, input logic [27:0] first_id,
                                    input int entering = 512);
    /* verilator no_inline_task */
    real x;
    for (int k = 0; k < count; k++) begin
      x = (k % 512 < entering) ? uniform(0.002, 0.99) : uniform(1.01, 3.0);
      rays.push_back(ray_word(fp(x), fp(uniform(0.002, 0.99)), fp(-1.0), infinite_encoding(), infinite_encoding(),
                              FP_ONE, FP_POS_INF, first_id + 28'(k)));
    end
  endfunction

  // As unit_rays for the first rays of a batch, with the entering rays of
  // the partitions set in upper at x above 0.5 and the others below it.
  // Ray k of a batch is loaded into partition (k + (k >> 3) + (k >> 6)) mod 8.
  function automatic void split_rays(ref logic [255:0] rays [$], input int count, input logic [27:0] first_id,
                                     input int entering, input logic [7:0] upper);
    /* verilator no_inline_task */
    int partition;
    real x;
    for (int k = 0; k < count; k++) begin
      partition = (k + (k >> 3) + (k >> 6)) % 8;
      if (k % 512 >= entering) begin
        x = uniform(1.01, 3.0);
      end else if (upper[partition]) begin
        x = uniform(0.51, 0.99);
      end else begin
        x = uniform(0.002, 0.49);
      end
      rays.push_back(ray_word(fp(x), fp(uniform(0.002, 0.99)), fp(-1.0), infinite_encoding(), infinite_encoding(),
                              FP_ONE, FP_POS_INF, first_id + 28'(k)));
    end
  endfunction

  // Rays parallel to z, through the unit square in the partitions set in
  // hitting and beside it in the others
  function automatic void partition_rays(ref logic [255:0] rays [$], input int count, input logic [27:0] first_id,
                                         input logic [7:0] hitting);
    /* verilator no_inline_task */
    int partition;
    real x;
    for (int k = 0; k < count; k++) begin
      partition = (k + (k >> 3) + (k >> 6)) % 8;
      x = hitting[partition] ? uniform(0.002, 0.99) : uniform(1.01, 3.0);
      rays.push_back(ray_word(fp(x), fp(uniform(0.002, 0.99)), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, FP_POS_INF,
                              first_id + 28'(k)));
    end
  endfunction

  // ===================================================================
  // Graded spine: a different ray set on every side list
  // ===================================================================

  // Side child 1 spans only x below 0.5, and side children 2 and 3 only the
  // lower and the upper half of y. The high x plane of side children 2 and
  // 3 falls by step planes at each level, so for rays above x = 0.5 that
  // lie step planes apart in x, no two of their lists hold the same rays.
  // Each side node's leaf spans the whole node, so every ray of a side list
  // returns a record and a list mixed with another one shows at the output.
  function automatic logic [31:0] build_graded_spine(int levels, int step);
    logic [31:0] spine [$];
    logic [31:0] side;
    node_t node;
    node_t side_node;
    plane_set_t full_low;
    plane_set_t full_high;
    plane_set_t side_low;
    plane_set_t side_high;

    full_low = '0;
    full_high = {8'd255, 8'd255, 8'd255};
    for (int level = 0; level < levels; level++) begin
      spine.push_back(new_pointer());
    end

    for (int level = 0; level < levels; level++) begin
      node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
      if (level == levels - 1) begin
        for (int c = 0; c < 4; c++) begin
          set_child(node, c, LEAF, new_leaf(), full_low, full_high);
        end
      end else begin
        set_child(node, 0, INTERNAL, spine[level + 1], full_low, full_high);
        for (int c = 1; c < 4; c++) begin
          side = new_pointer();
          side_low = full_low;
          side_high = full_high;
          case (c)
            1: side_high[0] = 8'd127;
            2: begin
              side_high[0] = 8'(255 - step * level);
              side_high[1] = 8'd127;
            end
            default: begin
              side_high[0] = 8'(255 - step * level);
              side_low[1] = 8'd128;
            end
          endcase
          set_child(node, c, INTERNAL, side, side_low, side_high);
          side_node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
          set_child(side_node, 0, LEAF, new_leaf(), full_low, full_high);
          node_memory[side] = node_word(side_node);
        end
      end
      node_memory[spine[level]] = node_word(node);
    end
    return spine[0];
  endfunction

  // As split_rays, with the entering rays of each partition and root group
  // evenly spaced in x over their half of the square, and alternately at
  // y = 0.3 and y = 0.7
  function automatic void spaced_rays(ref logic [255:0] rays [$], input int count, input logic [27:0] first_id,
                                      input int entering, input logic [7:0] upper);
    /* verilator no_inline_task */
    int partition;
    int place;
    real x;
    real y;
    for (int k = 0; k < count; k++) begin
      partition = (k + (k >> 3) + (k >> 6)) % 8;
      place = (k % 512) / 8;
      if (k % 512 >= entering) begin
        x = uniform(1.01, 3.0);
        y = uniform(0.002, 0.99);
      end else begin
        x = (real'(place) + 0.5) * 0.5 / real'((entering + 7) / 8) + (upper[partition] ? 0.5 : 0.0);
        y = (place % 2 == 0) ? 0.3 : 0.7;
      end
      rays.push_back(ray_word(fp(x), fp(y), fp(-1.0), infinite_encoding(), infinite_encoding(), FP_ONE, FP_POS_INF,
                              first_id + 28'(k)));
    end
  endfunction

  // ===================================================================
  // Full four-wide tree
  // ===================================================================

  // Every node above the last level passes every ray to four internal
  // children, which all point to the one node of the next level, so level
  // L holds 4^L visits of each root group. The last node's children are
  // empty.
  function automatic logic [31:0] build_full_tree(int levels);
    logic [31:0] nodes [$];
    node_t node;
    plane_set_t full_low;
    plane_set_t full_high;

    full_low = '0;
    full_high = {8'd255, 8'd255, 8'd255};
    for (int level = 0; level < levels; level++) begin
      nodes.push_back(new_pointer());
    end

    for (int level = 0; level < levels; level++) begin
      node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
      if (level < levels - 1) begin
        for (int c = 0; c < 4; c++) begin
          set_child(node, c, INTERNAL, nodes[level + 1], full_low, full_high);
        end
      end
      node_memory[nodes[level]] = node_word(node);
    end
    return nodes[0];
  endfunction

  // ===================================================================
  // Branching spine over the whole scene
  // ===================================================================

  // Every node has origin 0 and scale 2^-1, so planes 0 to 255 span the
  // scene [0, 127.5] on each axis. Spine nodes pass every ray to all four
  // children; each side node holds one leaf 3 planes wide on each axis and
  // three empty children. The last spine node has a covering leaf and an
  // internal child, which gives a depth error for every ray that reaches it.
  localparam logic [7:0] HALF_SCALE = 8'd126;

  function automatic logic [31:0] build_branching_spine(int levels);
    logic [31:0] spine [$];
    logic [31:0] side;
    node_t node;
    node_t side_node;
    plane_set_t full_low;
    plane_set_t full_high;
    plane_set_t leaf_low;
    plane_set_t leaf_high;

    full_low = '0;
    full_high = {8'd255, 8'd255, 8'd255};
    for (int level = 0; level < levels; level++) begin
      spine.push_back(new_pointer());
    end

    for (int level = 0; level < levels; level++) begin
      node = empty_node(fp(0.0), fp(0.0), fp(0.0), HALF_SCALE);
      if (level == levels - 1) begin
        set_child(node, 0, LEAF, new_leaf(), full_low, full_high);
        set_child(node, 1, INTERNAL, new_pointer(), full_low, full_high);
      end else begin
        set_child(node, 0, INTERNAL, spine[level + 1], full_low, full_high);
        for (int c = 1; c < 4; c++) begin
          side = new_pointer();
          set_child(node, c, INTERNAL, side, full_low, full_high);
          side_node = empty_node(fp(0.0), fp(0.0), fp(0.0), HALF_SCALE);
          for (int a = 0; a < 3; a++) begin
            leaf_low[a] = 8'($urandom_range(252));
            leaf_high[a] = leaf_low[a] + 8'd3;
          end
          set_child(side_node, 0, LEAF, new_leaf(), leaf_low, leaf_high);
          node_memory[side] = node_word(side_node);
        end
      end
      node_memory[spine[level]] = node_word(node);
    end
    return spine[0];
  endfunction

  // Origins inside the scene and finite random directions. Ray k has an
  // infinite t-max when k mod 64 < list_rays and -1.0 otherwise. Over the
  // eight blocks of 64 rays in a root group each such k reaches every
  // partition once, so every partition holds list_rays rays of each root
  // group on every list of the spine, and the other rays leave at the root.
  function automatic void branching_rays(ref logic [255:0] rays [$], input int count, input logic [27:0] first_id,
                                         input int list_rays);
    /* verilator no_inline_task */
    real origin [3];
    real direction [3];
    logic [31:0] tmax;
    for (int k = 0; k < count; k++) begin
      for (int a = 0; a < 3; a++) begin
        origin[a] = uniform(0.5, 127.0);
        direction[a] = uniform(0.05, 1.0) * ($urandom_range(1) == 0 ? 1.0 : -1.0);
      end
      tmax = (k % 64 < list_rays) ? FP_POS_INF : fp(-1.0);
      rays.push_back(ray_towards(origin[0], origin[1], origin[2], direction[0], direction[1], direction[2], tmax,
                                 first_id + 28'(k)));
    end
  endfunction

  // ===================================================================
  // Random tree with random child types and boxes
  // ===================================================================

  function automatic logic [31:0] build_random_tree(int depth, int internal_percent);
    logic [31:0] root;
    logic [31:0] work_pointer [$];
    int work_level [$];
    logic [31:0] pointer;
    int level;
    node_t node;
    plane_set_t low;
    plane_set_t high;
    logic [7:0] a;
    logic [7:0] b;
    int draw;
    logic [31:0] child_pointer;
    logic [1:0] child_type;

    root = new_pointer();
    work_pointer.push_back(root);
    work_level.push_back(0);
    while (work_pointer.size() > 0) begin
      pointer = work_pointer.pop_front();
      level = work_level.pop_front();
      node = empty_node(fp(uniform(-4.0, 0.0)), fp(uniform(-4.0, 0.0)), fp(uniform(-4.0, 0.0)), 8'd0);
      for (int axis = 0; axis < 3; axis++) begin
        node.scale[axis] = 8'(119 + $urandom_range(3));
      end
      for (int c = 0; c < 4; c++) begin
        for (int axis = 0; axis < 3; axis++) begin
          a = 8'($urandom_range(255));
          b = 8'($urandom_range(255));
          low[axis] = a < b ? a : b;
          high[axis] = a < b ? b : a;
        end
        draw = $urandom_range(99);
        if (draw < 10) begin
          child_type = EMPTY;
          child_pointer = 32'd0;
        end else if (draw < 15) begin
          child_type = RESERVED;
          child_pointer = new_leaf();
        end else if (draw < 15 + internal_percent && level < depth - 1) begin
          child_type = INTERNAL;
          child_pointer = new_pointer();
          work_pointer.push_back(child_pointer);
          work_level.push_back(level + 1);
        end else begin
          child_type = LEAF;
          child_pointer = new_leaf();
        end
        set_child(node, c, child_type, child_pointer, low, high);
      end
      node_memory[pointer] = node_word(node);
    end
    return root;
  endfunction

  // Rays from around the random tree's boxes towards them
  function automatic void random_rays(ref logic [255:0] rays [$], input int count, input logic [27:0] first_id);
    /* verilator no_inline_task */
    real origin [3];
    real direction [3];
    logic [31:0] inverse [3];
    logic [31:0] tmax;
    for (int k = 0; k < count; k++) begin
      for (int a = 0; a < 3; a++) begin
        origin[a] = uniform(-8.0, 6.0);
        direction[a] = uniform(-3.0, 5.0) - origin[a];
        case ($urandom_range(15))
          0: inverse[a] = FP_POS_INF;
          1: inverse[a] = FP_NEG_INF;
          2: inverse[a] = fp(0.0);
          default: inverse[a] = direction[a] == 0.0 ? FP_NEG_INF : fp(1.0 / direction[a]);
        endcase
      end
      case ($urandom_range(3))
        0: tmax = fp(uniform(0.5, 20.0));
        1: tmax = fp(uniform(-1.0, 3.0));
        default: tmax = FP_POS_INF;
      endcase
      rays.push_back(ray_word(fp(origin[0]), fp(origin[1]), fp(origin[2]), inverse[0], inverse[1], inverse[2], tmax,
                              first_id + 28'(k)));
    end
  endfunction

  // ===================================================================
  // Probe nodes and rays at the rounding boundaries of the box test
  // ===================================================================

  // Moves along the fp32 line, through zero, by whole ulps, and stops at the largest finite value
  function automatic logic [31:0] fp32_step(logic [31:0] value, int steps);
    /* verilator no_inline_task */
    logic signed [33:0] ordered;
    ordered = value[31] ? -$signed({3'b000, value[30:0]}) : $signed({3'b000, value[30:0]});
    ordered = ordered + 34'(steps);
    if (ordered > 34'sh7F7F_FFFF) begin
      ordered = 34'sh7F7F_FFFF;
    end
    if (ordered < -34'sh7F7F_FFFF) begin
      ordered = -34'sh7F7F_FFFF;
    end
    return ordered < 0 ? {1'b1, 31'(-ordered)} : {1'b0, 31'(ordered)};
  endfunction

  // An RP value is the fp32 value with the same upper 20 bits
  function automatic logic [31:0] fp32_of_rp(rp_t value);
    /* verilator no_inline_task */
    return {value, 12'd0};
  endfunction

  function automatic logic rp_positive_finite(rp_t value);
    /* verilator no_inline_task */
    return !value[19] && value[18:11] != 8'd0 && value[18:11] != 8'hFF;
  endfunction

  // fp32 with its exponent field in [low, high] and a fraction of random length
  function automatic logic [31:0] fp32_draw(int low, int high, logic sign);
    /* verilator no_inline_task */
    logic [22:0] fraction;
    int exponent;
    fraction = 23'($urandom);
    case ($urandom_range(7))
      0: fraction = '0;
      1: fraction = '1;
      2, 3: fraction = fraction & ~((23'd1 << $urandom_range(22)) - 23'd1);
      default: ;
    endcase
    low = low < 0 ? 0 : low;
    high = high > 254 ? 254 : high;
    exponent = int'($urandom_range(high, low));
    return {sign, 8'(exponent), fraction};
  endfunction

  // Probe themes: spread values, differences below the RP range, differences
  // at its top, subnormal inverse directions, origins near the planes,
  // differences whose only inexact bits lie far below the larger operand,
  // offset products just beside an RP step, a power of two 25 to 40
  // binades below the node origin, sums that carry with only their last
  // bit inexact, and two opposite fp32 values of exponent field 253 whose
  // difference is MAXF or just above it
  localparam int THEME_SPREAD    = 0;
  localparam int THEME_TINY      = 1;
  localparam int THEME_HUGE      = 2;
  localparam int THEME_SUBNORMAL = 3;
  localparam int THEME_PLANES    = 4;
  localparam int THEME_STICKY    = 5;
  localparam int THEME_PRODUCT   = 6;
  localparam int THEME_FAR       = 7;
  localparam int THEME_CARRY     = 8;
  localparam int THEME_TOP       = 9;
  localparam int THEMES          = 7;

  function automatic logic [31:0] probe_node_origin(int theme);
    /* verilator no_inline_task */
    case (theme)
      THEME_TINY: begin
        case ($urandom_range(3))
          0: return {1'($urandom), 31'd0};
          1: return fp32_draw(26, 31, 1'($urandom));
          default: return fp32_draw(0, 3, 1'($urandom));
        endcase
      end
      THEME_HUGE: return fp32_draw(250, 254, 1'($urandom));
      THEME_PLANES: return fp32_draw(110, 145, 1'($urandom));
      THEME_STICKY: return fp32_draw(20, 234, 1'($urandom)) & 32'hFFFF_F000;
      THEME_FAR: return fp32_draw(60, 200, 1'($urandom)) & 32'hFFFF_F000;
      THEME_CARRY: return fp32_draw(20, 234, 1'($urandom)) | 32'h0000_1000;
      THEME_TOP: return $urandom_range(3) != 0 ? {1'($urandom), 31'h7EFF_F000} : fp32_draw(253, 253, 1'($urandom));
      default: ;
    endcase
    case ($urandom_range(7))
      0: return 32'd0;
      1, 2: return fp32_draw(110, 145, 1'($urandom));
      3: return fp32_draw(248, 254, 1'($urandom));
      4: return fp32_draw(0, 3, 1'($urandom));
      default: return fp32_draw(0, 254, 1'($urandom));
    endcase
  endfunction

  function automatic logic [7:0] probe_scale(int theme);
    /* verilator no_inline_task */
    case (theme)
      THEME_SUBNORMAL: return 8'($urandom_range(255, 200));
      THEME_PLANES: return 8'($urandom_range(135, 115));
      default: ;
    endcase
    case ($urandom_range(5))
      0: return 8'($urandom_range(3));
      1: return 8'($urandom_range(255, 252));
      2, 3: return 8'($urandom_range(135, 110));
      default: return 8'($urandom_range(255));
    endcase
  endfunction

  function automatic logic [7:0] probe_plane();
    /* verilator no_inline_task */
    case ($urandom_range(5))
      0: return 8'd0;
      1: return 8'd255;
      default: return 8'($urandom_range(255));
    endcase
  endfunction

  // Ray origins near the node origin, near its planes, far from it, at the
  // top of the RP range from it, across zero and subnormal
  function automatic logic [31:0] probe_ray_origin(logic [511:0] node, int axis, int theme);
    /* verilator no_inline_task */
    logic [31:0] node_origin;
    real position;
    real difference;
    int exponent;
    node_origin = node[32*axis +: 32];
    if (theme == THEME_HUGE && $urandom_range(1) == 0) begin
      // Largest RP value, 2^128 - 2^116, exactly or up to 2^-8 of it either side
      difference = power_of_two(128) - power_of_two(116);
      if ($urandom_range(3) != 0) begin
        difference = difference * (1.0 + real'(int'($urandom_range(64)) - 32) * power_of_two(-13 - $urandom_range(13)));
      end
      position = real_of(node_origin) + (node_origin[31] ? difference : -difference);
      if (position < 3.4e38 && position > -3.4e38) begin
        return fp(position);
      end
    end
    if (theme == THEME_PLANES && $urandom_range(3) != 0) begin
      position = real_of(node_origin) + power_of_two(int'(node[96 + 8*axis +: 8]) - 127)
               * (real'($urandom_range(255)) + uniform(-2.0, 2.0) * power_of_two(-$urandom_range(20)));
      return fp(position);
    end
    // A zero against a value 26 to 31 binades above the least exponent field
    // leaves the zero entirely below the window of the difference
    if (theme == THEME_TINY && node_origin[30:0] == 31'd0 && $urandom_range(2) == 0) begin
      return fp32_draw(26, 31, 1'($urandom));
    end
    if (theme == THEME_TINY && node_origin[30:23] >= 8'd26 && node_origin[30:23] <= 8'd31 && $urandom_range(2) == 0) begin
      return {1'($urandom), 31'd0};
    end
    if (theme == THEME_TINY && $urandom_range(1) == 0) begin
      return fp32_draw(0, 4, 1'($urandom));
    end
    if (theme == THEME_FAR) begin
      exponent = int'(node_origin[30:23]) - int'($urandom_range(40, 25));
      if (exponent < 1) begin
        return {1'($urandom), 8'd0, 23'h40_0000};
      end
      return {1'($urandom), 8'(exponent), $urandom_range(3) == 0 ? 23'($urandom) : 23'd0};
    end
    // The carry sum of the sticky theme, with one unit exactly at the guard place
    if (theme == THEME_CARRY) begin
      exponent = int'(node_origin[30:23]);
      position = power_of_two(exponent - 126) - (node_origin[31] ? -real_of(node_origin) : real_of(node_origin))
               + power_of_two(exponent - 151);
      return fp(node_origin[31] ? position : -position);
    end
    if (theme == THEME_TOP) begin
      return $urandom_range(3) != 0 ? node_origin ^ 32'h8000_0000
                                    : fp32_step(node_origin ^ 32'h8000_0000, int'($urandom_range(8)) - 4);
    end
    if (theme == THEME_STICKY && node_origin[30:0] != 31'd0) begin
      exponent = int'(node_origin[30:23]);
      case ($urandom_range(3))
        0, 1: begin
          // n - o carries into a new top bit, with one bit of o left in the guard place
          position = power_of_two(exponent - 126) - (node_origin[31] ? -real_of(node_origin) : real_of(node_origin))
                   + power_of_two(exponent - 151) * real'($urandom_range(3, 1));
          return fp(node_origin[31] ? position : -position);
        end
        2: return fp32_draw(exponent - $urandom_range(40, 13), exponent - 13, $urandom_range(1) ? !node_origin[31] : node_origin[31])
                & ~(32'h007F_FFFF >> $urandom_range(23));
        default: return fp32_draw(exponent - $urandom_range(45, 24), exponent - 24, 1'($urandom));
      endcase
    end
    if ($urandom_range(7) == 0) begin
      return node_origin;
    end
    case ($urandom_range(7))
      0, 1: return fp32_step(node_origin, int'($urandom_range(1 << $urandom_range(24))) * ($urandom_range(1) ? 1 : -1));
      2, 3: begin
        exponent = int'(node_origin[30:23]) + int'($urandom_range(60)) - 30;
        return fp32_draw(exponent, exponent, $urandom_range(3) == 0 ? !node_origin[31] : node_origin[31]);
      end
      4: return fp32_draw(248, 254, !node_origin[31]);
      5: return fp32_draw(0, 2, 1'($urandom));
      default: return fp32_draw(0, 254, 1'($urandom));
    endcase
  endfunction

  function automatic logic [31:0] probe_inverse(int theme);
    /* verilator no_inline_task */
    logic [22:0] fraction;
    case (theme)
      THEME_TINY: if ($urandom_range(1) == 0) return fp32_draw(180, 254, 1'($urandom));
      THEME_HUGE: if ($urandom_range(1) == 0) return fp32_draw(1, 127, 1'($urandom));
      THEME_SUBNORMAL: if ($urandom_range(3) != 0) begin
        fraction = 23'($urandom | 1) >> $urandom_range(22);
        return {1'($urandom), 8'd0, fraction};
      end
      THEME_PLANES: if ($urandom_range(1) == 0) return fp32_draw(117, 137, 1'($urandom));
      THEME_STICKY: if ($urandom_range(3) != 0) return fp32_draw(100, 154, 1'($urandom));
      THEME_FAR, THEME_CARRY: begin
        if ($urandom_range(1) == 0) return {1'($urandom), 8'($urandom_range(147, 107)), 23'd0};
        return fp32_draw(100, 154, 1'($urandom));
      end
      THEME_TOP: return fp32_draw(1, 127, 1'($urandom));
      default: ;
    endcase
    case ($urandom_range(9))
      0: return {1'($urandom), 31'd0};
      1: return infinite_encoding();
      2, 3: return fp32_draw(107, 147, 1'($urandom));
      4: return fp32_draw(0, 4, 1'($urandom));
      5: return fp32_draw(250, 254, 1'($urandom));
      default: return fp32_draw(0, 254, 1'($urandom));
    endcase
  endfunction

  // Node whose axis plain has origin 0, scale 1 and every low plane at 0.
  // Child 0 is flat at the node origin on the other axes, so its slab
  // bounds there are the offsets alone. A few boxes of the other children
  // have their planes the wrong way round.
  function automatic logic [31:0] build_probe_node(int plain, int theme);
    logic [31:0] pointer;
    node_t node;
    plane_set_t low;
    plane_set_t high;
    logic [7:0] a;
    logic [7:0] b;
    pointer = new_pointer();
    node = empty_node(probe_node_origin(theme), probe_node_origin(theme), probe_node_origin(theme), 8'd127);
    for (int axis = 0; axis < 3; axis++) begin
      if (axis == plain) begin
        node.origin[axis] = 32'd0;
      end else begin
        node.scale[axis] = probe_scale(theme);
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (axis == plain) begin
          low[axis] = 8'd0;
          high[axis] = 8'($urandom_range(255, 1));
        end else if (c == 0) begin
          low[axis] = 8'd0;
          high[axis] = 8'd0;
        end else begin
          a = probe_plane();
          b = probe_plane();
          low[axis] = a < b ? a : b;
          high[axis] = a < b ? b : a;
          if ($urandom_range(7) == 0) begin
            low[axis] = a < b ? b : a;
            high[axis] = a < b ? a : b;
          end
        end
      end
      set_child(node, c, LEAF, new_leaf(), low, high);
    end
    node_memory[pointer] = node_word(node);
    return pointer;
  endfunction

  // A point in child c's slab on one axis, or the node origin when that point is not a finite fp32
  function automatic logic [31:0] inside_slab(logic [511:0] node, int c, int axis);
    /* verilator no_inline_task */
    real position;
    position = real_of(node[32*axis +: 32]) + power_of_two(int'(node[96 + 8*axis +: 8]) - 127)
             * (real'(node[120 + 48*c + 8*axis +: 8]) + real'(node[144 + 48*c + 8*axis +: 8])) / 2.0;
    if (!(position < 3.0e38 && position > -3.0e38)) begin
      return node[32*axis +: 32];
    end
    return fp(position);
  endfunction

  // Inverse direction whose significand times that of d ends within 63
  // units of a multiple of 2^24, or exactly on one, so that the product lies
  // just beside an RP step in either window. The significand is solved
  // modulo 2^24 with the inverse of the odd part of d's significand.
  function automatic logic [31:0] product_inverse(rp_t d, logic sign);
    /* verilator no_inline_task */
    logic [31:0] factor;
    logic [31:0] odd;
    logic [31:0] inverse;
    logic [31:0] residue;
    logic [31:0] solution;
    logic [31:0] modulus_mask;
    int twos;
    int delta;
    factor = {20'd0, 1'b1, d[10:0]};
    twos = 0;
    while (!factor[twos]) begin
      twos = twos + 1;
    end
    odd = factor >> twos;
    inverse = odd;
    for (int step = 0; step < 5; step++) begin
      inverse = inverse * (32'd2 - odd * inverse);
    end
    modulus_mask = (32'd1 << (24 - twos)) - 32'd1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      delta = $urandom_range(3) == 0 ? 0 : int'($urandom_range(126)) - 63;
      residue = 32'(-delta);
      solution = (inverse * residue) & modulus_mask;
      if (twos > 0) begin
        solution = solution | 32'h80_0000 | ((32'($urandom) << (24 - twos)) & 32'h7F_FFFF);
      end
      if (solution[23]) begin
        return {sign, 8'($urandom_range(150, 104)), solution[22:0]};
      end
    end
    return fp32_draw(104, 150, sign);
  endfunction

  // One probe of axis a of child c: its entry against t-max, or its exit
  // against the entry of the plain axis, at the model's bound or one RP
  // step beside it. The other axes are infinite inside the child's slab.
  function automatic logic [255:0] probe_ray(logic [511:0] node, int plain, int theme, logic [27:0] id,
                                             output logic sharp);
    /* verilator no_inline_task */
    logic [31:0] origin [3];
    logic [31:0] inverse [3];
    logic [31:0] tmax;
    logic [255:0] ray;
    logic entry;
    logic sign;
    rp_t tn;
    rp_t tf;
    rp_t below;
    rp_t target;
    fixed_t difference;
    int c;
    int a;
    int other;
    entry = $urandom_range(1) == 0;
    c = (theme == THEME_PRODUCT || theme == THEME_STICKY || theme == THEME_FAR || theme == THEME_CARRY) ? 0 : $urandom_range(3);
    a = (plain + 1 + $urandom_range(1)) % 3;
    other = 3 - plain - a;
    origin[a] = probe_ray_origin(node, a, theme);
    inverse[a] = probe_inverse(theme);
    if (theme == THEME_PRODUCT) begin
      sign = 1'($urandom);
      difference = fp32_fixed(node[32*a +: 32]) - fp32_fixed(origin[a]);
      inverse[a] = product_inverse(round_fixed(difference, entry == sign), sign);
    end
    origin[other] = inside_slab(node, c, other);
    inverse[other] = infinite_encoding();
    origin[plain] = inside_slab(node, c, plain);
    inverse[plain] = infinite_encoding();
    ray = ray_word(origin[0], origin[1], origin[2], inverse[0], inverse[1], inverse[2], FP_POS_INF, id);
    ray_slab(ray, node, c, a, tn, tf);

    if (entry) begin
      sharp = rp_positive_finite(tn);
      if (sharp) begin
        below = (tn == {1'b0, 8'd1, 11'd0}) ? RP_ZERO : tn - 20'd1;
        case ($urandom_range(3))
          0: tmax = fp32_of_rp(tn);
          1: tmax = fp32_of_rp(below);
          2: tmax = fp32_of_rp(below) + 32'd1;
          default: tmax = fp32_of_rp(tn) - 32'd1;
        endcase
      end else begin
        tmax = $urandom_range(1) ? FP_POS_INF : fp32_draw(0, 254, 1'b0);
      end
    end else begin
      sharp = rp_positive_finite(tf);
      if (sharp) begin
        target = ($urandom_range(1) || tf == RP_MAXF) ? tf : tf + 20'd1;
      end else begin
        target = {1'b0, 8'($urandom_range(254, 1)), 11'($urandom)};
      end
      origin[plain] = fp32_of_rp(target) | 32'h8000_0000;
      inverse[plain] = FP_ONE;
      tmax = FP_POS_INF;
    end
    return ray_word(origin[0], origin[1], origin[2], inverse[0], inverse[1], inverse[2], tmax, id);
  endfunction

  // ===================================================================
  // Slab sums with a sticky plane distance
  // ===================================================================

  // Far planes whose 12-bit significand has an even number of trailing
  // zeros t (at most 10) with the two bits above its lowest one clear. Set
  // t + 3 binades below the offset, such a distance keeps its lowest bit
  // one place below the 14-bit window of the sum and nothing in the
  // window's last two places, so the sticky bit alone makes the exit
  // inexact.
  function automatic logic sticky_plane(logic [7:0] plane, output int trailing, output int top);
    /* verilator no_inline_task */
    logic [11:0] significand;
    top = 7;
    while (!plane[top]) begin
      top = top - 1;
    end
    significand = 12'(plane) << (11 - top);
    trailing = 0;
    while (!significand[trailing]) begin
      trailing = trailing + 1;
    end
    return trailing % 2 == 0 && trailing <= 10 && !significand[trailing + 1] && !significand[trailing + 2];
  endfunction

  function automatic logic [7:0] draw_sticky_plane();
    /* verilator no_inline_task */
    logic [7:0] plane;
    int trailing;
    int top;
    do begin
      plane = 8'($urandom_range(255, 1));
    end while (!sticky_plane(plane, trailing, top));
    return plane;
  endfunction

  // Node at the origin with unit scale: every child spans [0, 255] on the
  // plain and the third axis and ends at a sticky plane on the probe axis
  function automatic logic [31:0] build_sticky_node(int axis);
    logic [31:0] pointer;
    node_t node;
    plane_set_t low;
    plane_set_t high;
    pointer = new_pointer();
    node = empty_node(32'd0, 32'd0, 32'd0, 8'd127);
    for (int c = 0; c < 4; c++) begin
      low = '0;
      high = {8'd255, 8'd255, 8'd255};
      high[axis] = draw_sticky_plane();
      set_child(node, c, LEAF, new_leaf(), low, high);
    end
    node_memory[pointer] = node_word(node);
    return pointer;
  endfunction

  // Exit probe of the probe axis: its offset is an RP value t + 3 binades
  // above the far plane's distance, and the plain axis enters at the
  // model's exit or one RP step after it
  function automatic logic [255:0] sticky_ray(logic [511:0] node, int axis, int plain, logic [27:0] id);
    /* verilator no_inline_task */
    logic [31:0] origin [3];
    logic [31:0] inverse [3];
    logic [7:0] plane;
    int trailing;
    int top;
    int shift;
    int third;
    int c;
    rp_t offset;
    rp_t tn;
    rp_t tf;
    rp_t target;
    logic [255:0] ray;
    c = $urandom_range(3);
    third = 3 - axis - plain;
    plane = node[144 + 48*c + 8*axis +: 8];
    void'(sticky_plane(plane, trailing, top));
    shift = $urandom_range(6) - 3;
    offset = {1'b0, 8'(127 + top + trailing + 3), 11'($urandom)};
    origin[axis] = fp32_of_rp(offset) | 32'h8000_0000;
    inverse[axis] = {1'b0, 8'(127 + shift), 23'd0};
    origin[third] = inside_slab(node, c, third);
    inverse[third] = infinite_encoding();
    origin[plain] = inside_slab(node, c, plain);
    inverse[plain] = infinite_encoding();
    ray = ray_word(origin[0], origin[1], origin[2], inverse[0], inverse[1], inverse[2], FP_POS_INF, id);
    ray_slab(ray, node, c, axis, tn, tf);
    target = ($urandom_range(1) || !rp_positive_finite(tf) || tf == RP_MAXF) ? tf : tf + 20'd1;
    origin[plain] = fp32_of_rp(target) | 32'h8000_0000;
    inverse[plain] = FP_ONE;
    return ray_word(origin[0], origin[1], origin[2], inverse[0], inverse[1], inverse[2], FP_POS_INF, id);
  endfunction

  // ===================================================================
  // Entry against exit across a binade boundary of the order keys
  // ===================================================================

  // Scale 2^35 on every axis. Child 0 spans planes 0 to 32 on every axis,
  // and child 1 + a has its planes 33 and 32 the wrong way round on axis a.
  function automatic logic [31:0] build_compare_node();
    logic [31:0] pointer;
    node_t node;
    plane_set_t low;
    plane_set_t high;
    pointer = new_pointer();
    node = empty_node(32'd0, 32'd0, 32'd0, 8'd162);
    set_child(node, 0, LEAF, new_leaf(), '0, {8'd32, 8'd32, 8'd32});
    for (int a = 0; a < 3; a++) begin
      low = '0;
      high = {8'd32, 8'd32, 8'd32};
      low[a] = 8'd33;
      set_child(node, 1 + a, LEAF, new_leaf(), low, high);
    end
    node_memory[pointer] = node_word(node);
    return pointer;
  endfunction

  // One ordered pair (entry axis, exit axis) a ray. The entry is near 2^35
  // and the exit 2^29, exponent fields 162 and 156, which differ first in
  // bit 5 under equal upper bits, and the ray misses by that comparison
  // alone: for two axes with child 0, for one axis with child 1 + a, whose
  // offset -(2^40 - 2^29) cancels most of the plane distances.
  function automatic logic [255:0] compare_ray(int pair, logic [27:0] id);
    /* verilator no_inline_task */
    logic [31:0] origin [3];
    logic [31:0] inverse [3];
    int entry_axis;
    int exit_axis;
    entry_axis = pair / 3;
    exit_axis = pair % 3;
    for (int a = 0; a < 3; a++) begin
      origin[a] = 32'h5300_0000;
      inverse[a] = infinite_encoding();
    end
    origin[exit_axis] = 32'h537F_E000;
    inverse[exit_axis] = FP_ONE;
    if (entry_axis != exit_axis) begin
      origin[entry_axis] = 32'hD100_0000;
      inverse[entry_axis] = FP_ONE;
    end
    return ray_word(origin[0], origin[1], origin[2], inverse[0], inverse[1], inverse[2], FP_POS_INF, id);
  endfunction

  // ===================================================================
  // Offset products just below an RP step
  // ===================================================================

  // Node at the origin with unit scale and one leaf child, flat at the
  // origin on every axis, so that its slab bounds are the offsets alone
  function automatic logic [31:0] build_step_node();
    logic [31:0] pointer;
    node_t node;
    pointer = new_pointer();
    node = empty_node(32'd0, 32'd0, 32'd0, 8'd127);
    set_child(node, 0, LEAF, new_leaf(), '0, '0);
    node_memory[pointer] = node_word(node);
    return pointer;
  endfunction

  // Entry probe of axis a. The significands of d_lo and of the inverse
  // direction multiply to 1 to 255 units below a multiple of 2^23 (of 2^24
  // once the product reaches 2^35), which is the next RP step, and RD drops
  // almost a whole step. Half of the differences are inexact. The product
  // is positive, t-max is the model's entry or one RP step below it, and
  // the other axes are infinite at the node origin.
  function automatic logic [255:0] step_ray(logic [511:0] node, int a, logic below, logic [27:0] id);
    /* verilator no_inline_task */
    logic [31:0] origin [3];
    logic [31:0] inverse [3];
    logic [11:0] difference;
    logic [23:0] direction;
    int multiple;
    longint unsigned boundary;
    longint unsigned product;
    logic sign;
    rp_t tn;
    rp_t tf;
    logic [31:0] tmax;
    logic [255:0] ray;
    do begin
      difference = {1'b1, 11'($urandom)};
      multiple = int'(difference) + 1 + int'($urandom_range(int'(difference) - 1));
      boundary = longint'(multiple) << 23;
      direction = 24'((boundary - 64'd1) / longint'(difference));
      product = longint'(difference) * longint'(direction);
    end while ((multiple > 4096 && multiple % 2 == 1) || boundary - product > 64'd255);

    // A negative origin gives a positive difference, and the inverse
    // direction takes the difference's sign
    sign = 1'($urandom);
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] = 32'd0;
      inverse[axis] = infinite_encoding();
    end
    origin[a] = {sign, 8'(121 + $urandom_range(12)), difference[10:0], $urandom_range(1) ? 12'($urandom) : 12'd0};
    inverse[a] = {!sign, 8'(121 + $urandom_range(12)), direction[22:0]};
    ray = ray_word(origin[0], origin[1], origin[2], inverse[0], inverse[1], inverse[2], FP_POS_INF, id);
    ray_slab(ray, node, 0, a, tn, tf);
    tmax = fp32_of_rp(below ? tn - 20'd1 : tn);
    return ray_word(origin[0], origin[1], origin[2], inverse[0], inverse[1], inverse[2], tmax, id);
  endfunction

endpackage
