// =====================================================================
// rte_top_tb.sv
// Self-checking testbench of rte_top
// =====================================================================

`timescale 1ns/1ps

module rte_top_tb;

  import rte_model_pkg::*;
  import rte_scene_pkg::*;
  import rte_check_pkg::*;

  // ===================================================================
  // Run settings
  // ===================================================================

  string test_name  = "workload";
  int    seed       = 1;
  real   period_ns  = 1.0;
  int    box_units  = 2;
  int    children   = 2;
  longint watchdog_cycles = 400000;

  // ===================================================================
  // Clock and ports
  // ===================================================================

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  logic         rst_n          = 1'b0;
  logic         ray_in_valid   = 1'b0;
  logic         ray_in_ready;
  logic [255:0] ray_in_data    = '0;
  logic         node_req_valid;
  logic         node_req_ready;
  logic [31:0]  node_req_addr;
  logic         node_rsp_valid;
  logic         node_rsp_ready;
  logic [511:0] node_rsp_data;
  logic         leaf_out_valid;
  logic         leaf_out_ready = 1'b1;
  logic [63:0]  leaf_out_data;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_in        = 8'd0;
  logic [7:0]   scan_out;

  rte_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_data    (ray_in_data),
    .node_req_valid (node_req_valid),
    .node_req_ready (node_req_ready),
    .node_req_addr  (node_req_addr),
    .node_rsp_valid (node_rsp_valid),
    .node_rsp_ready (node_rsp_ready),
    .node_rsp_data  (node_rsp_data),
    .leaf_out_valid (leaf_out_valid),
    .leaf_out_ready (leaf_out_ready),
    .leaf_out_data  (leaf_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rte_node_cache u_cache (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (node_req_valid),
    .req_ready (node_req_ready),
    .req_addr  (node_req_addr),
    .rsp_valid (node_rsp_valid),
    .rsp_ready (node_rsp_ready),
    .rsp_data  (node_rsp_data)
  );

  // ===================================================================
  // Port monitor
  // ===================================================================

  rte_scoreboard sb          = new();
  logic          trace       = 1'b0;
  longint        cycle       = 0;
  int            reset_count = 0;

  logic   reset_acted      = 1'b0;
  logic   sampled_low      = 1'b0;
  int     release_edges    = 0;
  int     low_run          = 0;
  logic   leaf_pending     = 1'b0;
  logic [63:0] leaf_held   = '0;
  logic   request_pending  = 1'b0;
  logic [31:0] request_held = '0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    sb.cycle = cycle;

    // Outputs held low through reset and the three cycles after it
    if (reset_acted && (sampled_low || (release_edges >= 1 && release_edges <= 3))) begin
      sb.check(!ray_in_ready && !node_rsp_ready && !node_req_valid && !leaf_out_valid,
            $sformatf("output active %0d cycles after reset release (ray_in_ready %b node_rsp_ready %b node_req_valid %b leaf_out_valid %b)",
                      release_edges, ray_in_ready, node_rsp_ready, node_req_valid, leaf_out_valid));
    end
    if (reset_acted && !sampled_low && release_edges == 4) begin
      sb.check(ray_in_ready, "ray_in_ready low in the fourth cycle after reset release");
    end

    // Valid and data held until the transfer
    if (reset_acted && !sampled_low) begin
      if (leaf_pending) begin
        sb.check(leaf_out_valid && leaf_out_data == leaf_held,
              $sformatf("leaf_out changed before its transfer: valid %b data %h, held %h", leaf_out_valid,
                        leaf_out_data, leaf_held));
      end
      if (request_pending) begin
        sb.check(node_req_valid && node_req_addr == request_held,
              $sformatf("node request changed before its transfer: valid %b addr %h, held %h", node_req_valid,
                        node_req_addr, request_held));
      end
    end

    // Transfers at this edge
    if (trace && ray_in_valid && ray_in_ready) begin
      $display("trace %0d: ray input %h, rst_n %b", cycle, ray_in_data, rst_n);
    end
    if (trace && leaf_out_valid && leaf_out_ready) begin
      $display("trace %0d: output %h", cycle, leaf_out_data);
    end
    if (trace && node_req_valid && node_req_ready) begin
      $display("trace %0d: node request %h", cycle, node_req_addr);
    end
    if (reset_acted) begin
      if (leaf_out_valid && leaf_out_ready) begin
        sb.output_record(leaf_out_data);
      end
      if (node_req_valid && node_req_ready) begin
        sb.node_request(node_req_addr);
      end
      if (node_rsp_valid && node_rsp_ready) begin
        sb.node_response(node_rsp_data);
      end
    end
    leaf_pending = leaf_out_valid && !leaf_out_ready;
    leaf_held = leaf_out_data;
    request_pending = node_req_valid && !node_req_ready;
    request_held = node_req_addr;

    // Reset acts at the first edge that samples rst_n low
    if (!rst_n) begin
      if (!sampled_low) begin
        reset_count = reset_count + 1;
      end
      reset_acted = 1'b1;
      sampled_low = 1'b1;
      low_run = low_run + 1;
      release_edges = 0;
      sb.batches.delete();
      sb.started_under_alarm.delete();
      sb.batches_started = sb.batches_done;
      sb.statuses.delete();
      sb.credits.delete();
      sb.outstanding = 0;
      sb.first_request = -1;
      leaf_pending = 1'b0;
      request_pending = 1'b0;
      sb.reset_shadows();
    end else begin
      if (sampled_low) begin
        if (low_run < 8) begin
          sb.fail($sformatf("bench held reset for %0d edges", low_run));
        end
        low_run = 0;
      end
      sampled_low = 1'b0;
      if (reset_acted && release_edges < 5) begin
        release_edges = release_edges + 1;
      end
    end
  end

  // ===================================================================
  // Ray input driver
  // ===================================================================

  int      ray_gap_percent = 0;
  realtime driven_at       = -1.0;
  realtime taken_at        = 0.0;

  // Inputs change at the falling edge, so every rising edge samples settled values
  task automatic to_falling_edge();
    if ($realtime != driven_at) begin
      @(negedge clk);
      driven_at = $realtime;
    end
  endtask

  task automatic next_falling_edge();
    @(negedge clk);
    driven_at = $realtime;
  endtask

  // Drive one record until it is taken; taken is 0 when reset discarded it
  task automatic send_record(logic [255:0] record, output logic taken);
    int generation;
    logic ready;
    generation = reset_count;
    to_falling_edge();
    while (ray_gap_percent > 0 && int'($urandom_range(99)) < ray_gap_percent) begin
      next_falling_edge();
    end
    ray_in_valid = 1'b1;
    ray_in_data = record;
    taken = 1'b0;
    forever begin
      ready = ray_in_ready;
      if (generation != reset_count) begin
        break;
      end
      if (ready) begin
        @(posedge clk);
        taken = rst_n;
        taken_at = $realtime;
        break;
      end
      next_falling_edge();
    end
    if (taken) begin
      sb.accept_record(record);
    end
    next_falling_edge();
    ray_in_valid = 1'b0;
    ray_in_data = '0;
  endtask

  task automatic send_records(const ref logic [255:0] records [$], output logic complete);
    logic taken;
    complete = 1'b1;
    foreach (records[i]) begin
      send_record(records[i], taken);
      if (!taken) begin
        complete = 1'b0;
        return;
      end
    end
  endtask

  task automatic send_rays(const ref logic [255:0] rays [$]);
    logic complete;
    send_records(rays, complete);
    sb.check(complete, "ray records not taken");
  endtask

  task automatic send_one(logic [255:0] record);
    logic taken;
    send_record(record, taken);
    sb.check(taken, $sformatf("record of type %0d not taken", record[255:252]));
  endtask

  // Wait until every started batch and status request has its record
  task automatic drain(string what);
    while (sb.batches.size() > 0 || sb.statuses.size() > 0) begin
      @(posedge clk);
      if (cycle - sb.last_activity > 20000) begin
        sb.fail($sformatf("%s: no progress for 20000 cycles, %0d batches and %0d status records open", what,
                       sb.batches.size(), sb.statuses.size()));
        finish_run();
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Reset sampled low by exactly the given number of rising edges
  task automatic apply_reset(int edges);
    to_falling_edge();
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    next_falling_edge();
    rst_n = 1'b1;
  endtask

  // ===================================================================
  // End of run
  // ===================================================================

  task automatic finish_run();
    sb.check(u_cache.bound_errors == 0, "node cache saw more than three requests outstanding");
    $display("node requests %0d, outstanding peak %0d, resets %0d, checks %0d, errors %0d", sb.requests_seen,
             sb.outstanding_peak, reset_count, sb.checks, sb.errors);
    if (sb.errors == 0 && sb.checks > 0) begin
      $display("BENCH PASS");
    end else begin
      if (sb.checks == 0) begin
        $display("ERROR: the run checked nothing");
      end
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("box_units=%d", box_units));
    void'($value$plusargs("children=%d", children));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace = $test$plusargs("trace");
    wait (cycle >= watchdog_cycles);
    sb.fail($sformatf("watchdog: %0d cycles, %0d batches done, %0d open", cycle, sb.batches_done, sb.batches.size()));
    finish_run();
  end

  // ===================================================================
  // Runs
  // ===================================================================

  // Leaf output ready: 0 high, 1 random, 2 held low
  int leaf_ready_mode    = 0;
  int leaf_ready_percent = 50;

  // leaf_out_valid must not follow a change of leaf_out_ready within the cycle
  logic valid_before_ready = 1'b0;

  always @(negedge clk) begin
    valid_before_ready = leaf_out_valid;
    case (leaf_ready_mode)
      0: leaf_out_ready = 1'b1;
      1: leaf_out_ready = int'($urandom_range(99)) < leaf_ready_percent;
      default: leaf_out_ready = 1'b0;
    endcase
    #(period_ns / 4.0);
    if (reset_acted && leaf_out_valid != valid_before_ready) begin
      sb.fail("leaf_out_valid changed with leaf_out_ready in the same cycle");
    end
  end

  // rst_n is low from time zero
  task automatic start_up(int reset_edges);
    repeat (reset_edges) @(posedge clk);
    next_falling_edge();
    rst_n = 1'b1;
    idle(6);
  endtask

  task automatic set_cache(int latency_min, int latency_max, int req_gap, int rsp_gap);
    u_cache.latency_min = latency_min;
    u_cache.latency_max = latency_max;
    u_cache.req_gap_percent = req_gap;
    u_cache.rsp_gap_percent = rsp_gap;
  endtask

  task automatic wait_statuses();
    while (sb.statuses.size() > 0) begin
      @(posedge clk);
    end
  endtask

  function automatic logic [255:0] axis_ray(real x, real y, logic [27:0] id);
    return ray_word(fp(x), fp(y), fp(0.0), FP_POS_INF, FP_NEG_INF, FP_ONE, FP_POS_INF, id);
  endfunction

  function automatic logic [255:0] reserved_record(int code);
    return {4'(code), 28'($urandom), 32'($urandom), 64'({$urandom, $urandom}), 128'({$urandom, $urandom, $urandom, $urandom})};
  endfunction

  function automatic logic [31:0] sensor_word(logic enable, logic [7:0] trim, logic [5:0] threshold);
    return {10'h3FF, threshold, trim, 7'h7F, enable};
  endfunction

  logic [27:0] next_id = 28'd0;

  function automatic logic [27:0] take_ids(int count);
    logic [27:0] first;
    first = next_id;
    next_id = next_id + 28'(count);
    return first;
  endfunction

  // ===================================================================
  // Model arithmetic against hand-worked values
  // ===================================================================

  function automatic rp_t rp(logic sign, int exponent, int fraction);
    return {sign, 8'(exponent), 11'(fraction)};
  endfunction

  function automatic void expect_rp(string what, rp_t got, rp_t expected);
    sb.check(got == expected, $sformatf("model %s: %h, worked value %h", what, got, expected));
  endfunction

  function automatic void expect_hits(string what, logic [3:0] got, logic [3:0] expected);
    sb.check(got == expected, $sformatf("model %s: hits %b, worked value %b", what, got, expected));
  endfunction

  function automatic rp_t difference(logic [31:0] n, logic [31:0] o, logic up);
    return round_fixed(fp32_fixed(n) - fp32_fixed(o), up);
  endfunction

  task automatic model_self_test(bit wrong);
    logic [511:0] node;
    logic [511:0] far_node;
    node_t parts;
    axis_setup_t setup;
    int errors_before;
    errors_before = sb.errors;

    // rounding of one value
    expect_rp("RD(1 + 2^-12)", round_rp(1'b0, 320'd4097, -12, 1'b0), rp(0, 127, 0));
    expect_rp("RU(1 + 2^-12)", round_rp(1'b0, 320'd4097, -12, 1'b1), rp(0, 127, 1));
    expect_rp("RD(-1 - 2^-12)", round_rp(1'b1, 320'd4097, -12, 1'b0), rp(1, 127, 1));
    expect_rp("RU(-1 - 2^-12)", round_rp(1'b1, 320'd4097, -12, 1'b1), rp(1, 127, 0));
    expect_rp("RD(2^128)", round_rp(1'b0, 320'd1, 128, 1'b0), RP_MAXF);
    expect_rp("RU(2^128)", round_rp(1'b0, 320'd1, 128, 1'b1), RP_POS_INF);
    expect_rp("RD(-2^128)", round_rp(1'b1, 320'd1, 128, 1'b0), RP_NEG_INF);
    expect_rp("RU(-2^128)", round_rp(1'b1, 320'd1, 128, 1'b1), rp(1, 254, 2047));
    expect_rp("RU(MAXF)", round_rp(1'b0, 320'd4095, 116, 1'b1), RP_MAXF);
    expect_rp("RU(MAXF + 2^115)", round_rp(1'b0, 320'd8191, 115, 1'b1), RP_POS_INF);
    expect_rp("RD(MAXF + 2^115)", round_rp(1'b0, 320'd8191, 115, 1'b0), RP_MAXF);
    expect_rp("RD(2^-127)", round_rp(1'b0, 320'd1, -127, 1'b0), RP_ZERO);
    expect_rp("RU(2^-127)", round_rp(1'b0, 320'd1, -127, 1'b1), rp(0, 1, 0));
    expect_rp("RD(-2^-127)", round_rp(1'b1, 320'd1, -127, 1'b0), rp(1, 1, 0));
    expect_rp("RU(-2^-127)", round_rp(1'b1, 320'd1, -127, 1'b1), RP_ZERO);

    // differences of fp32 values
    expect_rp("RD(1 - 2^-24)", difference(32'h3F80_0000, 32'h3380_0000, 1'b0), rp(0, 126, 2047));
    expect_rp("RU(1 - 2^-24)", difference(32'h3F80_0000, 32'h3380_0000, 1'b1), rp(0, 127, 0));
    expect_rp("RD(2^100 + 2^-100)", difference(32'h7180_0000, 32'h8D80_0000, 1'b0), rp(0, 227, 0));
    expect_rp("RU(2^100 + 2^-100)", difference(32'h7180_0000, 32'h8D80_0000, 1'b1), rp(0, 227, wrong ? 0 : 1));
    expect_rp("RD(subnormal 2^-149)", difference(32'h0000_0001, 32'h0000_0000, 1'b0), RP_ZERO);
    expect_rp("RU(subnormal 2^-149)", difference(32'h0000_0001, 32'h0000_0000, 1'b1), rp(0, 1, 0));
    expect_rp("RD(-2^-149)", difference(32'h0000_0000, 32'h0000_0001, 1'b0), rp(1, 1, 0));
    expect_rp("RU(-2^-149)", difference(32'h0000_0000, 32'h0000_0001, 1'b1), RP_ZERO);
    expect_rp("RD(-MAXfp32 - MAXfp32)", difference(32'hFF7F_FFFF, 32'h7F7F_FFFF, 1'b0), RP_NEG_INF);
    expect_rp("RU(-MAXfp32 - MAXfp32)", difference(32'hFF7F_FFFF, 32'h7F7F_FFFF, 1'b1), rp(1, 254, 2047));

    // products and sums with infinities and zeros
    setup = setup_axis(32'h0000_0000, 32'h7F00_0000, 32'h0000_0000, 8'd255);
    expect_rp("sc_hi of 2^128 * 2^127", setup.sc_hi, RP_POS_INF);
    expect_rp("sc_lo of 2^128 * 2^127", setup.sc_lo, RP_MAXF);
    expect_rp("0 * +inf", rp_mul(RP_POS_INF, 1'b0, 64'd0, 0, 1'b1), RP_ZERO);
    expect_rp("5 * -inf", rp_mul(RP_NEG_INF, 1'b0, 64'd5, 0, 1'b0), RP_NEG_INF);
    expect_rp("+inf + finite", rp_add(RP_POS_INF, rp(1, 200, 5), 1'b0), RP_POS_INF);
    expect_rp("-inf + MAXF", rp_add(RP_NEG_INF, RP_MAXF, 1'b1), RP_NEG_INF);
    setup = setup_axis(32'h4120_0000, FP_NEG_INF, 32'h0000_0000, 8'd127);
    expect_rp("off_lo of origin 10, inverse -inf", setup.off_lo, rp(0, 130, 512));
    expect_rp("sc_lo of inverse -inf", setup.sc_lo, rp(1, 127, 0));

    // node with unit scale: leaf [10, 20], internal [0, 9], leaf [21, 30], empty
    parts = empty_node(fp(0.0), fp(0.0), fp(0.0), 8'd127);
    set_child(parts, 0, LEAF, 32'hA0, {8'd0, 8'd0, 8'd10}, {8'd255, 8'd255, 8'd20});
    set_child(parts, 1, INTERNAL, 32'hA1, {8'd0, 8'd0, 8'd0}, {8'd255, 8'd255, 8'd9});
    set_child(parts, 2, LEAF, 32'hA2, {8'd0, 8'd0, 8'd21}, {8'd255, 8'd255, 8'd30});
    set_child(parts, 3, EMPTY, 32'hA3, {8'd0, 8'd0, 8'd0}, {8'd255, 8'd255, 8'd255});
    node = node_word(parts);
    expect_hits("origin on low plane, +inf",
                node_hits(ray_word(fp(10.0), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, FP_POS_INF, 0), node), 4'b0001);
    expect_hits("origin on high plane, -inf",
                node_hits(ray_word(fp(20.0), fp(5.0), fp(-1.0), FP_NEG_INF, FP_POS_INF, FP_ONE, FP_POS_INF, 0), node), 4'b0001);
    expect_hits("origin on plane 9, +NaN",
                node_hits(ray_word(fp(9.0), fp(5.0), fp(-1.0), FP_POS_NAN, FP_NEG_INF, FP_ONE, FP_POS_INF, 0), node), 4'b0010);
    expect_hits("origin on plane 9, -NaN",
                node_hits(ray_word(fp(9.0), fp(5.0), fp(-1.0), FP_NEG_NAN, FP_POS_NAN, FP_ONE, FP_POS_INF, 0), node), 4'b0010);
    expect_hits("origin one ulp below plane 10",
                node_hits(ray_word(32'h411F_FFFF, fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, FP_POS_INF, 0), node), 4'b0001);
    expect_hits("origin at 9.5, between boxes",
                node_hits(ray_word(fp(9.5), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, FP_POS_INF, 0), node), 4'b0000);
    expect_hits("t-max exactly at the entry",
                node_hits(ray_word(fp(15.0), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, FP_ONE, 0), node), 4'b0001);
    expect_hits("t-max one ulp below the entry",
                node_hits(ray_word(fp(15.0), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, 32'h3F7F_FFFF, 0), node), 4'b0001);
    expect_hits("t-max 0.999",
                node_hits(ray_word(fp(15.0), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, 32'h3F7F_BE77, 0), node), 4'b0000);
    expect_hits("subnormal inverse direction",
                node_hits(ray_word(fp(15.0), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, 32'h0000_0001, FP_POS_INF, 0), node), 4'b0001);

    // scale 2^128 on z: s * v overflows
    parts = empty_node(fp(0.0), fp(0.0), fp(0.0), 8'd127);
    parts.scale[2] = 8'd255;
    set_child(parts, 0, LEAF, 32'hB0, {8'd0, 8'd0, 8'd0}, {8'd1, 8'd255, 8'd255});
    far_node = node_word(parts);
    expect_hits("overflowing s * v, t-max +inf",
                node_hits(ray_word(fp(5.0), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, 32'h7F00_0000, FP_POS_INF, 0), far_node), 4'b0001);
    expect_hits("overflowing s * v, t-max 1e30",
                node_hits(ray_word(fp(5.0), fp(5.0), fp(-1.0), FP_POS_INF, FP_POS_INF, 32'h7F00_0000, fp(1.0e30), 0), far_node), 4'b0000);

    $display("model self-test: %0d errors", sb.errors - errors_before);
  endtask

  // ===================================================================
  // Sustained coherent workload
  // ===================================================================

  localparam int WORKLOAD_FLOOR = 1650;

  task automatic run_workload();
    logic [31:0] root;
    logic [255:0] rays [$];
    real ratio;
    longint rate;
    start_up(10);
    set_cache(4, 8, 0, 0);
    root = build_quadtree(7, 0, 128.0);
    send_one(register_write(8'h00, root));
    sb.measuring = 1'b1;
    for (int b = 0; b < 2; b++) begin
      rays.delete();
      camera_rays(rays, 2048, 16.0 + 27.0 * real'(b), 40.0 + 13.0 * real'(b), 0.125, take_ids(2048));
      send_rays(rays);
    end
    drain("workload");
    rate = sb.measured_cycles > 0 ? sb.measured_tests * 1000 / sb.measured_cycles : 0;
    ratio = sb.measured_tests > 0 ? real'(sb.measured_leaves) / real'(sb.measured_tests) : 1.0;
    $display("FIGURE node_tests_per_kcycle %0d", rate);
    $display("FIGURE box_units %0d", box_units);
    $display("FIGURE leaf_records_per_test %0.4f", ratio);
    sb.check(sb.measured_tests > 0, "workload measured no ray-node tests");
    sb.check(rate <= 2000 * box_units, $sformatf("%0d tests per 1,000 cycles is above the peak of %0d box-test units", rate,
                                                box_units));
    // Regression floor, set below the 1,820 that the design gives on this
    // workload. The specification's goal of 1,800 is judged by sign-off's
    // goals check, not here. A ray register that frees a cycle late, or a
    // partition that takes one node at a time, falls below the floor.
    sb.check(rate >= WORKLOAD_FLOOR * box_units, $sformatf("%0d tests per 1,000 cycles is below the floor of %0d", rate,
                                                          WORKLOAD_FLOOR * box_units));
    sb.check(ratio <= 1.0 / 3.6, "workload has more than one leaf record for every 3.6 ray-node tests");
  endtask

  // ===================================================================
  // Two or four internal children passed at every level to depth 16
  // ===================================================================

  // With four children, the second batch is the branching workload: every
  // visit of the 16-level spine passes its rays to all four children, and
  // the three side children end in a leaf at the next level.
  task automatic run_fanout();
    logic [31:0] shallow;
    logic [31:0] root;
    logic [255:0] rays [$];
    longint rate;
    start_up(10);
    set_cache(3, 9, 0, 0);
    shallow = build_spine(children, 5);
    root = build_spine(children, 16);

    // full lists on a short spine
    send_one(register_write(8'h00, shallow));
    unit_rays(rays, 700, take_ids(700));
    send_rays(rays);
    send_one(batch_end());

    // every partition on every list to depth 16, with few rays a list; two
    // root groups give the same lists as four at half the visits
    send_one(register_write(8'h00, root));
    rays.delete();
    unit_rays(rays, 1024, take_ids(1024), 96);
    send_rays(rays);
    send_one(batch_end());

    // side children 1 and 3 alone, so some banks fill while others stay free
    rays.delete();
    if (children == 2) begin
      send_one(register_write(8'h00, build_spine(4, 16, 4'b1010)));
      unit_rays(rays, 2048, take_ids(2048), 96);
    end

    // side children 1 to 3, with child 3 reached by the rays of partition 0
    // alone, and two visits in flight: the spine and side child 1 take both
    // places, so the lists of side children 2 and 3 wait, fill their banks
    // and take chunks from banks 0 and 1
    if (children == 4) begin
      send_one(register_write(8'h02, 32'd2));
      send_one(register_write(8'h00, build_spine(4, 16, 4'b1110, 4'b1000)));
      split_rays(rays, 2048, take_ids(2048), 16, 8'b0000_0001);
    end
    send_rays(rays);
    drain("fanout");
    sb.check(sb.batches_done == 3, "fanout batches not all done");

    // Branching throughput
    if (children == 4 && sb.batch_cycles.size() == 3) begin
      rate = sb.batch_cycles[1] > 0 ? sb.batch_tests[1] * 1000 / sb.batch_cycles[1] : 0;
      $display("FIGURE branching_tests_per_kcycle %0d", rate);
      // Entries held for leaf and empty children until completion gave
      // 1,639 here.
      sb.check(rate >= 1800, $sformatf("branching run gives %0d tests per 1,000 cycles, below 1,800", rate));
    end
  endtask

  // ===================================================================
  // Branching spine from four root groups
  // ===================================================================

  // The four-wide spine batches of run_fanout, then from reset a spine of
  // 16 levels over the whole scene with 2,048 rays in four root groups, so
  // 16 level-1 visits wait once the roots complete. With one box unit the
  // batch must keep 1,800 ray-node tests a kcycle from its first node
  // request to its batch-done record.
  localparam int BRANCHING_FLOOR = 1800;

  task automatic run_branching();
    logic [31:0] root;
    logic [255:0] rays [$];
    int list_rays;
    longint rate;
    children = 4;
    run_fanout();

    list_rays = 16;
    void'($value$plusargs("list_rays=%d", list_rays));
    apply_reset(8);
    idle(6);
    set_cache(10, 10, 0, 0);
    root = build_branching_spine(16);
    send_one(register_write(8'h00, root));
    branching_rays(rays, 2048, take_ids(2048), list_rays);
    send_rays(rays);
    drain("branching");
    sb.check(sb.batches_done == 4 && sb.batch_cycles.size() == 4, "branching batch not done");

    if (sb.batch_cycles.size() == 4) begin
      rate = sb.batch_cycles[3] > 0 ? sb.batch_tests[3] * 1000 / sb.batch_cycles[3] : 0;
      $display("FIGURE branching_groups_tests_per_kcycle %0d", rate);
      sb.check(rate >= BRANCHING_FLOOR * box_units,
               $sformatf("branching batch of four root groups gives %0d tests per 1,000 cycles, below %0d", rate,
                         BRANCHING_FLOOR * box_units));
    end
  endtask

  // ===================================================================
  // Full list banks with a different ray set on every list
  // ===================================================================

  // Partition 0 alone holds rays above x = 0.5, so it has rays on side
  // children 2 and 3 but none on side child 1. Its banks 2 and 3 fill during
  // each descent while bank 1 stays nearly free, and the last spine visits
  // take the chunks of both side children from banks 0 and 1. A chunk given
  // twice, or freed while its list waits, then mixes two different lists.
  // MAX_VISITS is 2, so the spine and side child 1 take both places and
  // the lists of side children 2 and 3 wait; with four visits in flight the
  // side visits run beside the spine and no bank fills.
  task automatic run_banks();
    logic [255:0] rays [$];
    start_up(10);
    set_cache(3, 9, 0, 0);
    send_one(register_write(8'h02, 32'd2));
    send_one(register_write(8'h00, build_graded_spine(16, 8)));
    spaced_rays(rays, 2048, take_ids(2048), 128, 8'b0000_0001);
    send_rays(rays);
    drain("banks");
    sb.check(sb.batches_done == 1, "banks batch not done");
  endtask

  // ===================================================================
  // Visit completion after the last list write
  // ===================================================================

  // A root whose internal child holds a leaf, with four, five and six rays
  // in every partition. Each ray adds one issue interval before the child's
  // request. The fifth ray also starts a partial word of the child's list,
  // which is written only at the end of the visit, and the visit must not
  // complete before that write, so the fifth ray costs more than the sixth.
  // Each batch starts from reset, since the issue phase, and with it the
  // latency, depends on the cycle in which the batch starts.
  logic    completion_watch   = 1'b0;
  realtime root_response_time = -1.0;
  realtime child_request_time = -1.0;

  always @(posedge clk) begin
    if (completion_watch) begin
      if (node_rsp_valid && node_rsp_ready && root_response_time < 0.0) begin
        root_response_time = $realtime;
      end
      if (node_req_valid && node_req_ready && root_response_time >= 0.0 && child_request_time < 0.0) begin
        child_request_time = $realtime;
      end
    end
  end

  task automatic run_completion();
    logic [31:0] root;
    logic [255:0] rays [$];
    logic [27:0] first;
    int latency [3];
    start_up(10);
    completion_watch = 1'b1;
    root = build_spine(1, 2);
    for (int b = 0; b < 3; b++) begin
      if (b > 0) begin
        apply_reset(8);
        idle(6);
      end
      set_cache(4, 4, 0, 0);
      send_one(register_write(8'h00, root));
      root_response_time = -1.0;
      child_request_time = -1.0;
      first = take_ids(8 * (b + 4));
      rays.delete();
      for (int k = 0; k < 8 * (b + 4); k++) begin
        rays.push_back(ray_word(fp(0.05), fp(0.5), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, FP_POS_INF, first + 28'(k)));
      end
      send_rays(rays);
      send_one(batch_end());
      drain("completion");
      sb.check(child_request_time > root_response_time && root_response_time >= 0.0,
               $sformatf("no child request after the root's response with %0d rays in each partition", b + 4));
      latency[b] = int'((child_request_time - root_response_time) / period_ns);
    end
    $display("completion: child request %0d, %0d and %0d cycles after the root's response with 4, 5 and 6 rays",
             latency[0], latency[1], latency[2]);
    sb.check(latency[1] - latency[0] > latency[2] - latency[1],
             $sformatf("the fifth ray adds %0d cycles and the sixth %0d, so the visit did not wait for its last list write",
                       latency[1] - latency[0], latency[2] - latency[1]));
  endtask

  // ===================================================================
  // Stride-8 ray order, and batch end right after a batch filled to BATCH_SIZE
  // ===================================================================

  task automatic run_stride8();
    logic [31:0] root;
    logic [255:0] rays [$];
    longint requests_before;
    start_up(10);
    set_cache(4, 8, 0, 0);
    root = build_quadtree(6, 10, 128.0);
    send_one(register_write(8'h00, root));
    send_one(register_write(8'h01, 32'd1024));
    sb.measuring = 1'b1;
    stride8_rays(rays, 1024, 40.0, 30.0, take_ids(1024));
    send_rays(rays);
    send_one(batch_end());
    requests_before = sb.requests_seen;
    sb.check(sb.batches_done == 1, "full batch not done before the batch end packet was taken");
    drain("stride8");
    sb.check(sb.requests_seen == requests_before, "node requests for a batch end after a full batch");
    sb.check(sb.batches_done == 2, "no zero-count batch-done after the batch end packet");
    $display("stride8 node_tests_per_kcycle %0d", sb.measured_cycles > 0 ? sb.measured_tests * 1000 / sb.measured_cycles : 0);
  endtask

  // ===================================================================
  // 64 nodes at one level, a tree of 17 levels and a full four-wide tree
  // ===================================================================

  // In the full tree every visit passes its rays to four internal children,
  // so pending visits pile up at every level and only the admission test
  // keeps the pool from running out. Its 5,460 visits would take about
  // 74,000 cycles, so the batch is watched for a pause in its traffic over
  // its first 4,000 cycles and then ended by a reset.
  localparam int FULL_TREE_CYCLES = 4000;
  localparam int FULL_TREE_PAUSE  = 1000;

  task automatic run_levels();
    logic [31:0] wide;
    logic [31:0] deep;
    logic [255:0] rays [$];
    logic [27:0] first;
    longint start;
    longint pause;
    longint requests_before;
    start_up(10);
    set_cache(2, 10, 10, 10);
    wide = build_quadtree(4, 0, 128.0);
    deep = build_spine(2, 17);
    send_one(register_write(8'h00, wide));
    first = take_ids(1024);
    for (int k = 0; k < 1024; k++) begin
      rays.push_back(axis_ray(uniform(0.01, 127.99), uniform(0.01, 127.99), first + 28'(k)));
    end
    send_rays(rays);
    send_one(batch_end());
    send_one(register_write(8'h00, deep));
    rays.delete();
    unit_rays(rays, 1100, take_ids(1100), 64);
    send_rays(rays);
    send_one(batch_end());
    drain("levels");
    sb.check(sb.batches_done == 2, "levels batches not all done");

    // full tree from four root groups of 8 entering rays
    send_one(register_write(8'h00, build_full_tree(6)));
    rays.delete();
    unit_rays(rays, 2048, take_ids(2048), 8);
    send_rays(rays);
    wait (sb.first_request >= 0);
    start = cycle;
    pause = 0;
    requests_before = sb.requests_seen;
    while (cycle - start < FULL_TREE_CYCLES) begin
      @(posedge clk);
      if (cycle - sb.last_activity > pause) begin
        pause = cycle - sb.last_activity;
      end
    end
    $display("levels: full tree, %0d node requests in %0d cycles, longest pause %0d cycles",
             sb.requests_seen - requests_before, FULL_TREE_CYCLES, pause);
    sb.check(pause < FULL_TREE_PAUSE, $sformatf("full tree traffic paused for %0d cycles", pause));
    apply_reset(8);
    idle(6);
  endtask

  // ===================================================================
  // Reset in mid-traffic and at its minimum length
  // ===================================================================

  task automatic run_reset();
    logic [31:0] tree;
    logic [31:0] zero_tree;
    logic [255:0] rays [$];
    logic taken;
    realtime release_time;
    int after_release;
    longint dropped_before;
    int wait_cycles;

    // minimum length from the start state
    start_up(8);
    tree = build_quadtree(6, 10, 128.0);
    zero_tree = build_spine(4, 5);
    node_memory[32'd0] = node_memory[zero_tree];
    set_cache(20, 40, 0, 0);

    // reset with requests held by the cache
    send_one(register_write(8'h00, tree));
    send_one(register_write(8'h01, 32'd600));
    send_one(register_write(8'h02, 32'd3));
    camera_rays(rays, 600, 30.0, 30.0, 0.125, take_ids(600));
    send_rays(rays);
    wait_cycles = 0;
    while (!(u_cache.outstanding >= 1 && sb.leaf_hits_seen > 0) && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    idle($urandom_range(7));
    // the random delay may end in a gap between requests: wait for the
    // next one, so that the reset meets a request held by the cache
    wait_cycles = 0;
    while (u_cache.outstanding == 0 && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    sb.check(u_cache.outstanding >= 1, "no request outstanding when reset was applied");
    dropped_before = u_cache.dropped;
    apply_reset(8);
    sb.check(u_cache.dropped > dropped_before, "cache model held no request at reset");

    // ray transfer from the first cycle after reset ends
    @(posedge clk);
    release_time = $realtime;
    rays.delete();
    unit_rays(rays, 300, take_ids(300));
    send_record(rays[0], taken);
    after_release = int'((taken_at - release_time) / period_ns);
    sb.check(taken && after_release == 4, $sformatf("first ray after reset taken %0d cycles after release", after_release));
    rays = rays[1:$];
    send_rays(rays);
    send_one(batch_end());
    drain("reset with requests outstanding");

    // reset edge with a ray transfer, during loading
    send_one(register_write(8'h00, tree));
    rays.delete();
    camera_rays(rays, 300, 60.0, 60.0, 0.125, take_ids(300));
    send_rays(rays);
    sb.check(ray_in_ready, "ray_in_ready low before the reset edge during loading");
    ray_in_valid = 1'b1;
    ray_in_data = rays[0];
    rst_n = 1'b0;
    @(posedge clk);
    next_falling_edge();
    ray_in_valid = 1'b0;
    ray_in_data = '0;
    repeat (7) @(posedge clk);
    next_falling_edge();
    rst_n = 1'b1;
    idle(5);
    rays.delete();
    unit_rays(rays, 100, take_ids(100));
    send_rays(rays);
    send_one(batch_end());
    drain("reset during loading");

    // reset with leaf records waiting and a status request open
    send_one(register_write(8'h00, tree));
    rays.delete();
    camera_rays(rays, 900, 20.0, 80.0, 0.125, take_ids(900));
    send_rays(rays);
    send_one(status_request());
    send_one(batch_end());
    wait (leaf_out_valid);
    leaf_ready_mode = 2;
    idle(40);
    apply_reset(8);
    leaf_ready_mode = 0;
    idle(8);
    send_one(status_request());
    rays.delete();
    unit_rays(rays, 200, take_ids(200));
    send_rays(rays);
    send_one(batch_end());
    drain("reset with leaf records waiting");

    // longer reset during traversal with random response gaps
    set_cache(1, 6, 30, 40);
    rays.delete();
    unit_rays(rays, 2048, take_ids(2048));
    send_rays(rays);
    idle(300 + $urandom_range(200));
    apply_reset(19);
    idle(4);
    rays.delete();
    unit_rays(rays, 512, take_ids(512));
    send_rays(rays);
    send_one(batch_end());
    drain("reset during traversal");
    sb.check(reset_count == 5, $sformatf("%0d resets seen, 5 applied", reset_count));
  endtask

  // ===================================================================
  // Backpressure on every stream
  // ===================================================================

  task automatic run_backpressure();
    logic [31:0] tree;
    logic [31:0] quad;
    logic [255:0] rays [$];
    longint wait_cycles;
    start_up(10);
    set_cache(1, 12, 35, 40);
    leaf_ready_mode = 1;
    ray_gap_percent = 20;
    tree = build_random_tree(5, 40);
    quad = build_quadtree(5, 20, 128.0);

    send_one(register_write(8'h00, tree));
    random_rays(rays, 1500, take_ids(1500));
    send_rays(rays);
    send_one(batch_end());

    send_one(register_write(8'h00, quad));
    rays.delete();
    camera_rays(rays, 2048, 50.0, 50.0, 0.25, take_ids(2048));
    send_rays(rays);
    drain("backpressure");

    // leaf_out_ready held low at batch end
    rays.delete();
    camera_rays(rays, 700, 20.0, 90.0, 0.125, take_ids(700));
    send_rays(rays);
    send_one(batch_end());
    wait_cycles = 0;
    while (sb.requests_left > 0 && wait_cycles < 50000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    leaf_ready_mode = 2;
    idle(400);
    sb.check(sb.leaves_left > 0 && leaf_out_valid, "no leaf record waiting at batch end");
    sb.check(sb.batches.size() == 1, "batch done while leaf_out_ready was low");
    leaf_ready_mode = 1;
    drain("leaf output held at batch end");
  endtask

  // ===================================================================
  // Droop alarm during loading, batch start, traversal and completion
  // ===================================================================

  task automatic set_alarm(logic raised);
    sensor_stim_pkg::droop_code = raised ? 6'h38 : 6'h10;
    sb.alarm_change(raised);
  endtask

  // Planes of a child over its whole node
  localparam plane_set_t FULL_LOW  = '0;
  localparam plane_set_t FULL_HIGH = {8'd255, 8'd255, 8'd255};

  // A leaf child and the quadtree, both over the whole scene. Every ray
  // hits the leaf, so a ray issued in any partition under the alarm gives
  // a leaf record at once.
  function automatic logic [31:0] build_alarm_root(logic [31:0] quadtree);
    logic [31:0] root;
    node_t node;
    root = new_pointer();
    node = empty_node(fp(0.0), fp(0.0), fp(64.0), scale_for(128.0));
    node.scale[2] = scale_for(32.0);
    set_child(node, 0, LEAF, new_leaf(), FULL_LOW, FULL_HIGH);
    set_child(node, 1, INTERNAL, quadtree, FULL_LOW, FULL_HIGH);
    node_memory[root] = node_word(node);
    return root;
  endfunction

  task automatic run_alarm();
    logic [31:0] quad;
    logic [255:0] rays [$];
    logic [255:0] rest [$];
    longint taken_before;
    longint leaves_before;
    longint requests_before;
    longint wait_cycles;
    start_up(10);
    set_cache(4, 10, 0, 0);
    quad = build_quadtree(6, 10, 128.0);
    sensor_stim_pkg::temperature_code = 10'h1C7;
    sensor_stim_pkg::droop_code = 6'h10;
    send_one(register_write(8'h00, build_alarm_root(quad)));
    send_one(register_write(8'h03, sensor_word(1'b1, 8'h5A, 6'h30)));

    // during loading
    camera_rays(rays, 1000, 10.0, 10.0, 0.125, take_ids(1000));
    rest = rays[500:$];
    rays = rays[0:499];
    send_rays(rays);
    set_alarm(1'b1);
    taken_before = sb.loaded_rays.size();
    rays = rest[0:249];
    send_rays(rays);
    sb.check(sb.loaded_rays.size() == taken_before + 250, "ray loading stopped under the alarm");
    set_alarm(1'b0);
    rays = rest[250:374];
    send_rays(rays);

    // batch start under the alarm: the root visits are requested, and
    // nothing else happens until the alarm falls
    set_alarm(1'b1);
    rays = rest[375:$];
    send_rays(rays);
    requests_before = sb.requests_seen;
    send_one(batch_end());
    idle(ALARM_DRAIN_CYCLES);
    sb.check(sb.requests_seen > requests_before, "no root request for a batch started under the alarm");
    sb.check(sb.batches.size() == 1, "batch started under the alarm ended before it fell");
    set_alarm(1'b0);
    drain("alarm at batch start");

    // during traversal, slow cache
    send_one(register_write(8'h00, quad));
    set_cache(30, 60, 20, 30);
    rays.delete();
    camera_rays(rays, 1024, 60.0, 20.0, 0.125, take_ids(1024));
    send_rays(rays);
    send_one(batch_end());
    wait (sb.first_request >= 0);
    idle(300);
    set_alarm(1'b1);
    idle(ALARM_DRAIN_CYCLES + 1000);
    leaves_before = sb.leaf_hits_seen;
    sb.check(sb.batches.size() == 1 && sb.leaves_left > 0, "batch ended under the alarm");
    set_alarm(1'b0);
    drain("alarm during traversal");
    sb.check(sb.leaf_hits_seen > leaves_before, "no leaf record after the alarm fell");
    sb.check(sb.leaves_in_quiet == 0, "leaf records while the alarm was held");

    // during completion
    // The alarm is raised at the last node request, so every partition
    // stalls at most six cycles later. That node reaches box setup no
    // earlier than seven cycles after its request, so its rays wait for the
    // alarm to fall and the batch stays open.
    set_cache(4, 10, 0, 0);
    rays.delete();
    camera_rays(rays, 700, 90.0, 70.0, 0.125, take_ids(700));
    send_rays(rays);
    send_one(batch_end());
    wait_cycles = 0;
    while (sb.requests_left > 0 && wait_cycles < 50000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    set_alarm(1'b1);
    idle(ALARM_DRAIN_CYCLES + 500);
    sb.check(sb.batches.size() == 1, "batch ended under the alarm after its last node request");
    set_alarm(1'b0);
    drain("alarm during completion");
  endtask

  // ===================================================================
  // Configuration packets, reserved codes and status requests
  // ===================================================================

  task automatic status_now(string what);
    send_one(status_request());
    wait_statuses();
    sb.checks = sb.checks + 1;
  endtask

  task automatic run_config();
    logic [31:0] quad;
    logic [31:0] tree;
    logic [31:0] spine;
    logic [255:0] rays [$];
    logic [255:0] records [$];
    logic [27:0] first;
    logic complete;
    start_up(10);
    set_cache(8, 16, 0, 0);
    quad = build_quadtree(5, 10, 128.0);
    tree = build_random_tree(4, 45);
    spine = build_spine(4, 6);
    sensor_stim_pkg::temperature_code = 10'h2A5;
    sensor_stim_pkg::droop_code = 6'h11;

    // status with the sensor off, then on
    status_now("disabled");
    send_one(register_write(8'h03, sensor_word(1'b1, 8'h3C, 6'h15)));
    idle(16);
    sb.check(sensor_stim_pkg::seen_enable && sensor_stim_pkg::seen_trim == 8'h3C &&
          sensor_stim_pkg::seen_threshold == 6'h15,
          $sformatf("sensor pins enable %b trim %h threshold %h", sensor_stim_pkg::seen_enable,
                    sensor_stim_pkg::seen_trim, sensor_stim_pkg::seen_threshold));
    status_now("enabled");
    sensor_stim_pkg::droop_code = 6'h15;
    idle(8);
    status_now("alarm");
    sensor_stim_pkg::droop_code = 6'h14;
    sensor_stim_pkg::temperature_code = 10'h0F3;
    idle(8);

    // scan mode holds the sensor pins at their reset values
    to_falling_edge();
    scan_mode = 1'b1;
    idle(4);
    sb.check(!sensor_stim_pkg::seen_enable && sensor_stim_pkg::seen_trim == 8'h80 &&
          sensor_stim_pkg::seen_threshold == 6'h20,
          $sformatf("sensor pins in scan mode: enable %b trim %h threshold %h", sensor_stim_pkg::seen_enable,
                    sensor_stim_pkg::seen_trim, sensor_stim_pkg::seen_threshold));
    next_falling_edge();
    scan_mode = 1'b0;
    idle(8);

    // batch of 300 with writes, reserved codes and status requests between rays
    first = take_ids(300);
    records.push_back(register_write(8'h01, 32'd300));
    records.push_back(register_write(8'h02, 32'd1));
    records.push_back(register_write(8'h00, tree));
    for (int k = 0; k < 300; k++) begin
      rays.delete();
      camera_rays(rays, 1, 30.0 + 0.01 * real'(k % 64), 90.0 + 0.01 * real'(k / 64), 0.125, first + 28'(k));
      records.push_back(rays[0]);
      case (k)
        10: records.push_back(reserved_record(0));
        20: records.push_back(register_write(8'h41, 32'd5));
        30: records.push_back(status_request());
        40: records.push_back(register_write(8'h82, 32'd4));
        50: records.push_back(register_write(8'h04, 32'hFFFF_FFFF));
        60: records.push_back(reserved_record(5 + k % 11));
        70: records.push_back(register_write(8'hFF, 32'd1));
        150: records.push_back(register_write(8'h00, quad));
        200: records.push_back(status_request());
        default: ;
      endcase
      if (k > 60 && k < 72) begin
        records.push_back(reserved_record(k - 56));
      end
    end
    send_records(records, complete);
    sb.check(complete, "configuration records not taken");
    drain("batch of 300");

    // MAX_VISITS 2, BATCH_SIZE 0 counts as 2048
    records.delete();
    records.push_back(register_write(8'h02, 32'hFFFF_FFFA));
    records.push_back(register_write(8'h01, 32'h0000_F000));
    records.push_back(register_write(8'h00, spine));
    send_records(records, complete);
    rays.delete();
    unit_rays(rays, 700, take_ids(700));
    send_rays(rays);
    send_one(batch_end());
    drain("batch of 700");

    // MAX_VISITS 3, upper bits of BATCH_SIZE ignored
    send_one(register_write(8'h02, 32'hFFFF_FFFB));
    send_one(register_write(8'h01, 32'hFFFF_F200));
    send_one(register_write(8'h00, quad));
    rays.delete();
    camera_rays(rays, 512, 70.0, 30.0, 0.125, take_ids(512));
    send_rays(rays);
    drain("batch of 512");

    // MAX_VISITS 7 and BATCH_SIZE above 2048 count as 4 and 2048
    send_one(register_write(8'h02, 32'd7));
    send_one(register_write(8'h01, 32'd4095));
    send_one(register_write(8'h00, tree));
    rays.delete();
    random_rays(rays, 400, take_ids(400));
    send_rays(rays);
    send_one(batch_end());
    send_one(status_request());
    drain("batch of 400");

    // MAX_VISITS 0 counts as 4, a batch end with no rays, sensor off again
    send_one(register_write(8'h02, 32'd0));
    send_one(batch_end());
    send_one(register_write(8'h03, sensor_word(1'b0, 8'hC3, 6'h2A)));
    idle(16);
    status_now("disabled again");
    rays.delete();
    unit_rays(rays, 64, take_ids(64));
    send_rays(rays);
    send_one(batch_end());
    drain("last batches");
    sb.check(sb.batches_done == 6, $sformatf("%0d batches done, 6 expected", sb.batches_done));
  endtask

  // ===================================================================
  // Slab planes touched by axis-parallel rays
  // ===================================================================

  // Root of four test nodes whose leaf boxes have planes at exact fp32 values
  function automatic logic [31:0] build_plane_tree(ref logic [31:0] tests [4]);
    logic [31:0] root;
    node_t node;
    node_t test;
    plane_set_t low;
    plane_set_t high;
    root = new_pointer();
    node = empty_node(fp(-1048576.0), fp(-1048576.0), fp(-1048576.0), 8'd141);
    for (int t = 0; t < 4; t++) begin
      tests[t] = new_pointer();
      set_child(node, t, INTERNAL, tests[t], '0, {8'd255, 8'd255, 8'd255});
      test = empty_node(fp(real'($urandom_range(64)) * 1.5 - 40.0), fp(real'($urandom_range(64)) * 0.75 - 20.0),
                        fp(real'($urandom_range(16)) * 0.5), 8'd0);
      for (int a = 0; a < 3; a++) begin
        test.scale[a] = 8'(118 + $urandom_range(8));
      end
      for (int c = 0; c < 4; c++) begin
        for (int a = 0; a < 3; a++) begin
          low[a] = 8'($urandom_range(120));
          high[a] = low[a] + 8'($urandom_range(1, 120));
        end
        set_child(test, c, c == 3 ? RESERVED : LEAF, new_leaf(), low, high);
      end
      node_memory[tests[t]] = node_word(test);
    end
    node_memory[root] = node_word(node);
    return root;
  endfunction

  function automatic real plane_position(logic [511:0] node, int c, int a, logic high_side);
    real origin;
    real scale;
    int q;
    origin = real_of(node[32*a +: 32]);
    scale = power_of_two(int'(node[96 + 8*a +: 8]) - 127);
    q = int'(node[120 + 48*c + 8*a + (high_side ? 24 : 0) +: 8]);
    return origin + real'(q) * scale;
  endfunction

  localparam int PROBE_BATCHES = 24;
  localparam int PROBE_RAYS    = 512;
  localparam int EDGE_BATCHES  = 6;
  localparam int STEP_BATCHES  = 2;

  // Two plain axes for each theme, so that each axis is probed in one of them
  localparam int EDGE_THEMES [3] = '{THEME_FAR, THEME_CARRY, THEME_TOP};
  localparam int EDGE_PLAINS [6] = '{0, 2, 1, 2, 0, 1};

  task automatic run_planes();
    logic [31:0] root;
    logic [31:0] tests [4];
    logic [31:0] random_root;
    logic [31:0] probe_root;
    logic sharp;
    int sharp_probes;
    int theme;
    logic [255:0] rays [$];
    logic [255:0] ray;
    logic [511:0] node;
    logic [27:0] first;
    logic [31:0] coordinate [3];
    logic [31:0] inverse [3];
    logic [31:0] encodings [4];
    logic [31:0] tmax;
    int c;
    int a;
    int other;
    int offset;
    real position;
    real distance;
    int on_plane;
    bit wrong;

    wrong = $test$plusargs("arith_wrong");
    model_self_test(wrong);
    sharp_probes = 0;

    start_up(10);
    set_cache(2, 7, 0, 0);
    encodings[0] = FP_POS_INF;
    encodings[1] = FP_NEG_INF;
    encodings[2] = FP_POS_NAN;
    encodings[3] = FP_NEG_NAN;
    root = build_plane_tree(tests);
    first = take_ids(2048);
    on_plane = 0;
    for (int k = 0; k < 2048; k++) begin
      node = node_memory[tests[k % 4]];
      c = $urandom_range(3);
      a = $urandom_range(1);
      other = 1 - a;
      position = plane_position(node, c, a, $urandom_range(1));
      offset = $urandom_range(9) < 6 ? 0 : int'($urandom_range(4)) - 2;
      coordinate[a] = fp32_step(fp(position), offset);
      coordinate[other] = fp((plane_position(node, c, other, 1'b0) + plane_position(node, c, other, 1'b1)) / 2.0);
      inverse[a] = encodings[$urandom_range(3)];
      inverse[other] = encodings[$urandom_range(3)];
      if ($urandom_range(1) == 0) begin
        coordinate[2] = fp(real_of(node[95:64]) - 2.0);
        inverse[2] = FP_ONE;
        distance = plane_position(node, c, 2, 1'b0) - real_of(coordinate[2]);
      end else begin
        coordinate[2] = fp(real_of(node[95:64]) + 300.0);
        inverse[2] = 32'hBF80_0000;
        distance = real_of(coordinate[2]) - plane_position(node, c, 2, 1'b1);
      end
      case ($urandom_range(3))
        0: tmax = fp(distance);
        1: tmax = fp32_step(fp(distance), -1);
        default: tmax = FP_POS_INF;
      endcase
      ray = ray_word(coordinate[0], coordinate[1], coordinate[2], inverse[0], inverse[1], inverse[2], tmax,
                     first + 28'(k));
      if (offset == 0 && c != 3 && real_of(coordinate[a]) == position && tmax == FP_POS_INF) begin
        on_plane = on_plane + 1;
        sb.check(node_hits(ray, node)[c], $sformatf("model misses ray %h on a plane of child %0d", ray, c));
      end
      rays.push_back(ray);
    end
    $display("planes: %0d rays exactly on a plane of their child", on_plane);
    sb.check(on_plane > 200, "too few rays exactly on a plane");
    send_one(register_write(8'h00, root));
    send_rays(rays);

    random_root = build_random_tree(4, 40);
    send_one(register_write(8'h00, random_root));
    rays.delete();
    random_rays(rays, 1200, take_ids(1200));
    send_rays(rays);
    send_one(batch_end());

    // slab bounds at their rounding steps, the plain axis on x, y and z in
    // turn, with the offset products in two batches of every eight
    for (int b = 0; b < PROBE_BATCHES; b++) begin
      theme = (b % 8 < THEMES) ? b % 8 : THEME_PRODUCT;
      probe_root = build_probe_node(b % 3, theme);
      node = node_memory[probe_root];
      first = take_ids(PROBE_RAYS);
      rays.delete();
      for (int k = 0; k < PROBE_RAYS; k++) begin
        rays.push_back(probe_ray(node, b % 3, theme, first + 28'(k), sharp));
        sharp_probes = sharp_probes + int'(sharp);
      end
      send_one(register_write(8'h00, probe_root));
      send_rays(rays);
      send_one(batch_end());
    end
    $display("planes: %0d of %0d probes at a finite slab bound", sharp_probes, PROBE_BATCHES * PROBE_RAYS);
    sb.check(sharp_probes > PROBE_BATCHES * PROBE_RAYS / 4, "too few probes at a finite slab bound");

    // far, carry and top themes
    sharp_probes = 0;
    for (int b = 0; b < EDGE_BATCHES; b++) begin
      theme = EDGE_THEMES[b / 2];
      probe_root = build_probe_node(EDGE_PLAINS[b], theme);
      node = node_memory[probe_root];
      first = take_ids(PROBE_RAYS);
      rays.delete();
      for (int k = 0; k < PROBE_RAYS; k++) begin
        rays.push_back(probe_ray(node, EDGE_PLAINS[b], theme, first + 28'(k), sharp));
        sharp_probes = sharp_probes + int'(sharp);
      end
      send_one(register_write(8'h00, probe_root));
      send_rays(rays);
      send_one(batch_end());
    end
    $display("planes: %0d of %0d edge probes at a finite slab bound", sharp_probes, EDGE_BATCHES * PROBE_RAYS);
    sb.check(sharp_probes > EDGE_BATCHES * PROBE_RAYS / 4, "too few edge probes at a finite slab bound");

    // exits with a sticky plane distance, on x and then on y and z
    for (int axis = 0; axis < 3; axis++) begin
      probe_root = build_sticky_node(axis);
      node = node_memory[probe_root];
      first = take_ids(axis == 0 ? PROBE_RAYS : PROBE_RAYS / 4);
      rays.delete();
      for (int k = 0; k < (axis == 0 ? PROBE_RAYS : PROBE_RAYS / 4); k++) begin
        rays.push_back(sticky_ray(node, axis, (axis + 1 + k % 2) % 3, first + 28'(k)));
      end
      send_one(register_write(8'h00, probe_root));
      send_rays(rays);
      send_one(batch_end());
    end

    // every ordered pair of entry and exit axes
    probe_root = build_compare_node();
    first = take_ids(PROBE_RAYS);
    rays.delete();
    for (int k = 0; k < PROBE_RAYS; k++) begin
      rays.push_back(compare_ray(k % 9, first + 28'(k)));
    end
    send_one(register_write(8'h00, probe_root));
    send_rays(rays);
    send_one(batch_end());

    // offset products just below an RP step
    // Every fourth ray stops one RP step short of its entry. The axis
    // changes every eight rays, which spreads each axis over all partitions.
    probe_root = build_step_node();
    node = node_memory[probe_root];
    for (int b = 0; b < STEP_BATCHES; b++) begin
      first = take_ids(PROBE_RAYS);
      rays.delete();
      for (int k = 0; k < PROBE_RAYS; k++) begin
        ray = step_ray(node, (k >> 3) % 3, k % 4 == 3, first + 28'(k));
        sb.check(node_hits(ray, node)[0] == (k % 4 != 3), $sformatf("model's entry of step probe %h", ray));
        rays.push_back(ray);
      end
      send_one(register_write(8'h00, probe_root));
      send_rays(rays);
      send_one(batch_end());
    end
    drain("planes");
  endtask

  // ===================================================================
  // Bursts of the engine's own records with leaf_out held
  // ===================================================================

  // A 16-level chain whose level-15 node has four internal children, so
  // each of its visits gives four depth error records and no leaf record
  function automatic logic [31:0] build_depth_chain();
    logic [31:0] chain [$];
    node_t node;
    plane_set_t full_low;
    plane_set_t full_high;
    full_low = '0;
    full_high = {8'd255, 8'd255, 8'd255};
    for (int level = 0; level < 16; level++) begin
      chain.push_back(new_pointer());
    end
    for (int level = 0; level < 16; level++) begin
      node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
      if (level < 15) begin
        set_child(node, 0, INTERNAL, chain[level + 1], full_low, full_high);
      end else begin
        for (int c = 0; c < 4; c++) begin
          set_child(node, c, INTERNAL, new_pointer(), full_low, full_high);
        end
      end
      node_memory[chain[level]] = node_word(node);
    end
    return chain[0];
  endfunction

  // Status requests with a new temperature each, so that every status
  // record differs from the one before. A record takes the temperature
  // when it enters the record queue, so the code holds for 12 cycles after
  // each request, and after the last one until that has been queued.
  task automatic status_burst(int count);
    for (int k = 0; k < count; k++) begin
      sensor_stim_pkg::temperature_code = sensor_stim_pkg::temperature_code + 10'd37;
      idle(4);
      send_one(status_request());
      idle(12);
    end
  endtask

  task automatic run_records();
    logic [31:0] chain;
    logic [255:0] rays [$];
    longint wait_cycles;
    start_up(10);
    set_cache(2, 6, 0, 0);
    sensor_stim_pkg::temperature_code = 10'h101;
    sensor_stim_pkg::droop_code = 6'h12;
    send_one(register_write(8'h03, sensor_word(1'b1, 8'h44, 6'h30)));
    idle(16);
    chain = build_depth_chain();
    send_one(register_write(8'h00, chain));

    // status records alone: the port FIFO, the final FIFO and the record
    // queue fill, and the eleventh waits in the sensor interface
    leaf_ready_mode = 2;
    status_burst(11);
    idle(20);
    sb.check(sb.statuses.size() == 11 && leaf_out_valid, "status records left while leaf_out_ready was low");
    leaf_ready_mode = 0;
    drain("status burst");

    // status records and a zero-count batch-done record
    leaf_ready_mode = 2;
    status_burst(7);
    send_one(batch_end());
    idle(20);
    sb.check(sb.statuses.size() == 7 && sb.batches.size() == 1, "own records left while leaf_out_ready was low");
    leaf_ready_mode = 0;
    drain("status and batch-done burst");

    // depth errors of two level-15 visits, then the batch-done record
    leaf_ready_mode = 2;
    rays.delete();
    unit_rays(rays, 1024, take_ids(1024), 4);
    send_rays(rays);
    send_one(batch_end());
    wait_cycles = 0;
    while (sb.requests_left > 0 && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    idle(100);
    sb.check(sb.batches.size() == 1 && leaf_out_valid, "depth error records left while leaf_out_ready was low");
    leaf_ready_mode = 0;
    drain("depth error burst");

    // all three kinds with leaf_out_ready at random
    leaf_ready_mode = 1;
    leaf_ready_percent = 20;
    status_burst(3);
    rays.delete();
    unit_rays(rays, 1024, take_ids(1024), 4);
    send_rays(rays);
    send_one(batch_end());
    status_burst(3);
    send_one(batch_end());
    status_burst(3);
    drain("own records at random ready");
    leaf_ready_mode = 0;
    sb.check(sb.batches_done == 4, $sformatf("%0d batches done, 4 expected", sb.batches_done));
  endtask

  // ===================================================================
  // Queue link written in the cycle of a dequeue
  // ===================================================================

  // Root children A (x below 0.5) and B (x above 0.5) are both in flight.
  // A completes first and queues its one internal child C at level 2,
  // which is offered at once. B completes during that offer and queues its
  // internal child D behind C. D stands at child slot d of B, and d changes
  // from batch to batch, so D's entry does too. A link row keeps its value
  // from the batch before, and a dequeue that read C's row ahead of its
  // write would otherwise still find D there.
  function automatic logic [31:0] build_link_tree(int d);
    logic [31:0] root;
    logic [31:0] side [2];
    logic [31:0] below;
    node_t node;
    node_t child;
    node_t last;
    plane_set_t full_low;
    plane_set_t full_high;
    plane_set_t leaf_high;
    full_low = '0;
    full_high = {8'd255, 8'd255, 8'd255};
    leaf_high = {8'd255, 8'd255, 8'd31};
    root = new_pointer();
    node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
    for (int s = 0; s < 2; s++) begin
      side[s] = new_pointer();
      below = new_pointer();
      set_child(node, s, INTERNAL, side[s], {8'd0, 8'd0, 8'(128 * s)}, {8'd255, 8'd255, 8'(127 + 128 * s)});
      child = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
      set_child(child, s == 0 ? 0 : d, INTERNAL, below, full_low, full_high);
      node_memory[side[s]] = node_word(child);
      last = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
      set_child(last, 0, LEAF, new_leaf(), full_low, leaf_high);
      node_memory[below] = node_word(last);
    end
    node_memory[root] = node_word(node);
    return root;
  endfunction

  // A row of eight rays puts one ray in every partition. The first rows
  // pass through A and the others through B.
  function automatic void link_rays(ref logic [255:0] rays [$], input int rows_a, input int rows_b, input logic [27:0] first_id);
    real x;
    for (int k = 0; k < 8 * (rows_a + rows_b); k++) begin
      x = k < 8 * rows_a ? uniform(0.01, 0.49) : uniform(0.51, 0.99);
      rays.push_back(ray_word(fp(x), fp(uniform(0.002, 0.99)), fp(-1.0), FP_POS_INF, FP_POS_INF, FP_ONE, FP_POS_INF,
                              first_id + 28'(k)));
    end
  endfunction

  // Each partition holds the same number of rays of A and of B. With
  // three of A and two of B, B completes in the last cycle of the offer of
  // C, so the link from C to D is written in the cycle that dequeues C.
  // The other counts and two cache latencies move that cycle on either
  // side.
  localparam int LINK_LATENCIES [2] = '{4, 9};

  task automatic run_links();
    logic [31:0] roots [4];
    logic [255:0] rays [$];
    int batches;
    start_up(10);
    for (int d = 0; d < 4; d++) begin
      roots[d] = build_link_tree(d);
    end
    batches = 0;
    foreach (LINK_LATENCIES[l]) begin
      set_cache(LINK_LATENCIES[l], LINK_LATENCIES[l], 0, 0);
      for (int rows_a = 1; rows_a <= 4; rows_a++) begin
        for (int rows_b = 1; rows_b <= 4; rows_b++) begin
          send_one(register_write(8'h00, roots[batches % 4]));
          rays.delete();
          link_rays(rays, rows_a, rows_b, take_ids(8 * (rows_a + rows_b)));
          send_rays(rays);
          send_one(batch_end());
          drain("links");
          batches = batches + 1;
        end
      end
    end
    sb.check(sb.batches_done == batches, $sformatf("%0d batches done, %0d expected", sb.batches_done, batches));
  endtask

  // ===================================================================
  // Leaf record rate of one partition, one column and all eight
  // ===================================================================

  // A root with four leaf children over the unit square gives four records
  // for each ray that enters it, so the leaf FIFOs of the hitting
  // partitions stay full and only the leaf path sets the rate. Each phase
  // is one batch of 512 rays, 64 in every partition.
  localparam int  LEAF_RATE_RAYS = 512;
  localparam real LEAF_RATE_TOLERANCE = 0.03;

  logic   rate_watch = 1'b0;
  longint rate_cycles [$];

  always @(posedge clk) begin
    if (rate_watch && leaf_out_valid && leaf_out_ready && leaf_out_data[63:60] == 4'h1) begin
      rate_cycles.push_back(cycle);
    end
  end

  // The rate is taken between two records at the port, after the first
  // eighth of the batch's records and before its last quarter, to leave
  // out the start and the tail in which some partitions have run out. The
  // port sees a record only after the final arbiter and the port FIFO,
  // which can move it by a few cycles, so the window's ends change the
  // rate by about 1% over its 600 or more cycles. The tolerance of 3% stays
  // well inside the drop from one more cycle in a credit loop (0.222 for
  // one partition, 0.4 for a column and 0.8 at the port).
  task automatic leaf_rate_phase(string name, logic [7:0] hitting, real expected);
    logic [255:0] rays [$];
    int  records;
    int  first;
    int  last;
    real rate;
    rate_cycles.delete();
    partition_rays(rays, LEAF_RATE_RAYS, take_ids(LEAF_RATE_RAYS), hitting);
    rate_watch = 1'b1;
    send_rays(rays);
    send_one(batch_end());
    drain(name);
    rate_watch = 1'b0;

    records = rate_cycles.size();
    sb.check(records == 4 * (LEAF_RATE_RAYS / 8) * $countones(hitting),
             $sformatf("%s: %0d leaf records, %0d expected", name, records, 4 * (LEAF_RATE_RAYS / 8) * $countones(hitting)));
    if (records < 16) begin
      sb.fail($sformatf("%s: too few leaf records to measure a rate", name));
      return;
    end
    first = records / 8;
    last = records - records / 4 - 1;
    rate = real'(last - first) / real'(rate_cycles[last] - rate_cycles[first]);
    $display("leafrate %s: %0d records, %0d to %0d in cycles %0d to %0d, %0.4f records a cycle, %0.4f expected", name,
             records, first, last, rate_cycles[first], rate_cycles[last], rate, expected);
    $display("FIGURE leaf_rate_%s %0.4f", name, rate);
    sb.check(rate >= expected * (1.0 - LEAF_RATE_TOLERANCE) && rate <= expected * (1.0 + LEAF_RATE_TOLERANCE),
             $sformatf("%s: %0.4f leaf records a cycle at the port, %0.4f expected within %0.0f%%", name, rate, expected,
                       100.0 * LEAF_RATE_TOLERANCE));
  endtask

  function automatic logic [31:0] build_rate_root();
    logic [31:0] root;
    node_t node;
    root = new_pointer();
    node = empty_node(fp(0.0), fp(0.0), fp(0.0), UNIT_SCALE);
    for (int c = 0; c < 4; c++) begin
      set_child(node, c, LEAF, new_leaf(), FULL_LOW, FULL_HIGH);
    end
    node_memory[root] = node_word(node);
    return root;
  endfunction

  // u_part0 alone, then its column with u_part3 and u_part6, then all eight
  task automatic run_leafrate();
    start_up(10);
    set_cache(4, 8, 0, 0);
    send_one(register_write(8'h00, build_rate_root()));
    leaf_rate_phase("partition", 8'b0000_0001, 0.25);
    leaf_rate_phase("column", 8'b0100_1001, 0.5);
    leaf_rate_phase("engine", 8'b1111_1111, 1.0);
    sb.check(sb.batches_done == 3, $sformatf("%0d batches done, 3 expected", sb.batches_done));
  endtask

  // ===================================================================
  // Random trees, rays, registers and stalls
  // ===================================================================

  task automatic run_random();
    logic [31:0] tree;
    logic [255:0] rays [$];
    int count;
    logic [31:0] size_word;
    start_up(8 + seed % 6);
    for (int b = 0; b < 3; b++) begin
      set_cache($urandom_range(1, 5), $urandom_range(6, 30), $urandom_range(30), $urandom_range(40));
      leaf_ready_mode = $urandom_range(1);
      leaf_ready_percent = $urandom_range(30, 90);
      ray_gap_percent = $urandom_range(15);
      tree = build_random_tree($urandom_range(3, 6), $urandom_range(25, 45));
      count = $urandom_range(1, 2048);
      size_word = $urandom_range(1) ? 32'(count) : 32'($urandom);
      send_one(register_write(8'h00, tree));
      send_one(register_write(8'h02, $urandom));
      send_one(register_write(8'h01, size_word));
      rays.delete();
      random_rays(rays, count, take_ids(count));
      if (count > int'(sb.shadow_batch_size)) begin
        rays = rays[0:sb.shadow_batch_size - 1];
      end
      send_rays(rays);
      if (rays.size() < int'(sb.shadow_batch_size)) begin
        send_one(batch_end());
      end
      drain("random");
    end
    sb.check(sb.batches_done == 3, "random batches not all done");
  endtask

  task automatic run_selected();
    case (test_name)
      "workload":     run_workload();
      "fanout":       run_fanout();
      "branching":    run_branching();
      "stride8":      run_stride8();
      "banks":        run_banks();
      "completion":   run_completion();
      "levels":       run_levels();
      "reset":        run_reset();
      "backpressure": run_backpressure();
      "alarm":        run_alarm();
      "config":       run_config();
      "planes":       run_planes();
      "random":       run_random();
      "links":        run_links();
      "records":      run_records();
      "leafrate":     run_leafrate();
      default:        sb.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("box_units=%d", box_units));
    void'($value$plusargs("children=%d", children));
    void'($urandom(seed));
    run_selected();
    finish_run();
  end

endmodule
