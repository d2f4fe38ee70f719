// =====================================================================
// rte_top_tb.sv
// Smoke bench of the top level
// =====================================================================

module rte_top_tb;

  import top_bench_pkg::*;

  localparam logic [31:0] ROOT        = 32'h0000_0100;
  localparam logic [31:0] FP_ONE      = 32'h3f80_0000;
  localparam logic [31:0] FP_INFINITY = 32'h7f80_0000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ray_in_valid = 1'b0;
  logic         ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic         node_req_valid;
  logic         node_req_ready = 1'b0;
  logic [31:0]  node_req_addr;
  logic         node_rsp_valid = 1'b0;
  logic         node_rsp_ready;
  logic [511:0] node_rsp_data = '0;
  logic         leaf_out_valid;
  logic         leaf_out_ready = 1'b0;
  logic [63:0]  leaf_out_data;
  logic [7:0]   scan_out;

  always #0.5 clk = !clk;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %0t %s", $time, message);
    errors++;
  endtask

  // ===================================================================
  // Scene
  // ===================================================================

  logic [511:0] node_memory [logic [31:0]];

  function automatic logic [511:0] empty_node();
    logic [511:0] node;
    node           = '0;
    node[31:0]     = 32'h0000_0000;
    node[63:32]    = 32'h0000_0000;
    node[95:64]    = 32'h0000_0000;
    node[103:96]   = 8'd127;
    node[111:104]  = 8'd127;
    node[119:112]  = 8'd127;
    return node;
  endfunction

  function automatic logic [511:0] set_child(input logic [511:0] node, input int c, input logic [1:0] kind,
                                             input logic [31:0] pointer, input int low_x, input int low_y,
                                             input int high_x, input int high_y);
    node[312 + 2*c +: 2]       = kind;
    node[320 + 32*c +: 32]     = pointer;
    node[120 + 48*c +: 8]      = low_x[7:0];
    node[120 + 48*c + 8 +: 8]  = low_y[7:0];
    node[120 + 48*c + 16 +: 8] = 8'd0;
    node[120 + 48*c + 24 +: 8] = high_x[7:0];
    node[120 + 48*c + 32 +: 8] = high_y[7:0];
    node[120 + 48*c + 40 +: 8] = 8'd200;
    return node;
  endfunction

  task automatic build_scene();
    logic [511:0] node;
    node = empty_node();
    node = set_child(node, 0, 2'd1, 32'h200, 0, 0, 8, 8);
    node = set_child(node, 1, 2'd1, 32'h300, 8, 0, 16, 8);
    node = set_child(node, 2, 2'd2, 32'haaa0, 0, 8, 16, 16);
    node = set_child(node, 3, 2'd1, 32'h1001, 16, 0, 24, 16);
    node_memory[ROOT] = node;
    node = empty_node();
    node = set_child(node, 0, 2'd2, 32'h2000, 0, 0, 4, 4);
    node = set_child(node, 1, 2'd2, 32'h2001, 4, 0, 8, 4);
    node = set_child(node, 2, 2'd2, 32'h2002, 0, 4, 4, 8);
    node = set_child(node, 3, 2'd2, 32'h2003, 4, 4, 8, 8);
    node_memory[32'h200] = node;
    node = empty_node();
    node = set_child(node, 0, 2'd2, 32'h3000, 8, 0, 16, 8);
    node = set_child(node, 1, 2'd2, 32'h3001, 8, 0, 12, 8);
    node = set_child(node, 2, 2'd1, 32'h3002, 8, 100, 16, 120);
    node = set_child(node, 3, 2'd3, 32'h3003, 8, 0, 16, 8);
    node_memory[32'h300] = node;
    // Chain of levels 1 to 15 whose last internal child is never visited
    for (int level = 1; level <= 15; level++) begin
      node = empty_node();
      node = set_child(node, 0, 2'd1, 32'h1000 + level + 1, 16, 0, 24, 16);
      node = set_child(node, 1, 2'd2, 32'h4000 + level, 16, 0, 20, 4);
      node_memory[32'h1000 + level] = node;
    end
  endtask

  function automatic logic [255:0] make_ray(input int ray_id, input int x, input int y, input bit finite);
    logic [255:0] ray;
    ray            = '0;
    ray[31:0]      = to_fp32(real'(x) + 0.5);
    ray[63:32]     = to_fp32(real'(y) + 0.5);
    ray[95:64]     = to_fp32(-10.0);
    ray[127:96]    = finite ? to_fp32(1048576.0) : FP_INFINITY;
    ray[159:128]   = finite ? to_fp32(-1048576.0) : FP_INFINITY;
    ray[191:160]   = FP_ONE;
    ray[223:192]   = (ray_id % 5 == 0) ? FP_INFINITY : to_fp32(1000.0);
    ray[251:224]   = ray_id[27:0];
    ray[255:252]   = 4'd1;
    return ray;
  endfunction

  // ===================================================================
  // Node cache model
  // ===================================================================

  logic [31:0] cache_queue [$];
  int          cache_wait = 0;
  int          requests_seen [logic [31:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      cache_queue.delete();
      node_rsp_valid <= 1'b0;
      node_req_ready <= 1'b0;
    end else begin
      if (node_req_valid && node_req_ready) begin
        cache_queue.push_back(node_req_addr);
        requests_seen[node_req_addr]++;
        if (!node_memory.exists(node_req_addr)) begin
          fail($sformatf("request of unknown node %h", node_req_addr));
        end
      end
      if (node_rsp_valid && node_rsp_ready) begin
        void'(cache_queue.pop_front());
        cache_wait = $urandom % 6;
      end
      if (cache_queue.size() > 3) begin
        fail("more than three node requests outstanding");
      end
      node_req_ready <= ($urandom % 4) != 0;
      if (cache_wait > 0) begin
        cache_wait--;
      end
      if (node_rsp_valid && !node_rsp_ready) begin
        node_rsp_valid <= 1'b1;
      end else if (cache_queue.size() > 0 && cache_wait == 0) begin
        node_rsp_valid <= 1'b1;
        node_rsp_data  <= node_memory[cache_queue[0]];
      end else begin
        node_rsp_valid <= 1'b0;
      end
    end
  end

  // ===================================================================
  // Ray port driver
  // ===================================================================

  logic [255:0] send_queue [$];
  int           valid_gap = 0;

  always @(posedge clk) begin
    if (ray_in_valid && ray_in_ready) begin
      void'(send_queue.pop_front());
      ray_in_valid <= 1'b0;
    end
    if (!rst_n) begin
      ray_in_valid <= 1'b0;
    end else if (send_queue.size() > 0 && !(ray_in_valid && !ray_in_ready) && ($urandom % 8) >= valid_gap) begin
      ray_in_valid <= 1'b1;
      ray_in_data  <= send_queue[0];
    end
  end

  task automatic send(input logic [255:0] record);
    send_queue.push_back(record);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [255:0] record;
    record          = '0;
    record[255:252] = 4'd2;
    record[39:32]   = address;
    record[31:0]    = value;
    send(record);
  endtask

  task automatic send_control(input logic [3:0] kind);
    logic [255:0] record;
    record          = '0;
    record[255:252] = kind;
    send(record);
  endtask

  // ===================================================================
  // Output monitor
  // ===================================================================

  logic [63:0] received [$];
  int          ready_percent = 70;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (held_valid && rst_n && !(leaf_out_valid && leaf_out_data == held_data)) begin
      fail("leaf_out record changed before its transfer");
    end
    held_valid <= leaf_out_valid && !leaf_out_ready && rst_n;
    held_data  <= leaf_out_data;
    if (leaf_out_valid && leaf_out_ready) begin
      received.push_back(leaf_out_data);
    end
    leaf_out_ready <= ($urandom % 100) < ready_percent;
  end

  // ===================================================================
  // Reset checks
  // ===================================================================

  logic reset_sampled = 1'b0;
  logic reset_over    = 1'b0;

  always @(posedge clk) begin
    if (reset_sampled && (ray_in_ready || node_rsp_ready || node_req_valid || leaf_out_valid)) begin
      fail("port handshake active after reset took effect");
    end
    reset_sampled <= !rst_n;
  end

  // Stimulus changes at the falling edge to stay clear of the sampling edge
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int k = 1; k <= 3; k++) begin
      @(negedge clk);
      if (ray_in_ready) begin
        fail($sformatf("ray_in_ready high in cycle %0d after reset", k));
      end
    end
    @(negedge clk);
    if (!ray_in_ready) begin
      fail("ray_in_ready low in the fourth cycle after reset");
    end
    received.delete();
    requests_seen.delete();
  endtask

  // ===================================================================
  // Reference traversal
  // ===================================================================

  int          expected_leaf [logic [59:0]];
  int          expected_depth [logic [31:0]];
  int          expected_requests [logic [31:0]];
  int          expected_leaf_count;
  logic [255:0] batch_rays [$];

  task automatic reference(input logic [31:0] root);
    int          visit_rays [$][$];
    logic [31:0] visit_pointer [$];
    int          visit_level [$];
    int          group [$];
    int          rays [$];
    int          hits [$];
    logic [31:0] pointer;
    logic [511:0] node;
    int          level;
    expected_leaf.delete();
    expected_depth.delete();
    expected_requests.delete();
    expected_leaf_count = 0;
    for (int g = 0; g < (batch_rays.size() + 511) / 512; g++) begin
      group.delete();
      for (int k = 512 * g; k < batch_rays.size() && k < 512 * g + 512; k++) begin
        group.push_back(k);
      end
      visit_rays.push_back(group);
      visit_pointer.push_back(root);
      visit_level.push_back(0);
    end
    while (visit_pointer.size() > 0) begin
      rays    = visit_rays.pop_front();
      pointer = visit_pointer.pop_front();
      level   = visit_level.pop_front();
      expected_requests[pointer]++;
      if (!node_memory.exists(pointer)) begin
        fail($sformatf("reference visits unknown node %h", pointer));
        continue;
      end
      node = node_memory[pointer];
      for (int c = 0; c < 4; c++) begin
        hits.delete();
        foreach (rays[r]) begin
          if (child_hit(batch_rays[rays[r]][251:0], node[447:0], c)) begin
            hits.push_back(rays[r]);
          end
        end
        if (hits.size() > 0 && node[312 + 2*c +: 2] == 2'd2) begin
          foreach (hits[r]) begin
            expected_leaf[{batch_rays[hits[r]][251:224], node[320 + 32*c +: 32]}]++;
            expected_leaf_count++;
          end
        end
        if (hits.size() > 0 && node[312 + 2*c +: 2] == 2'd1) begin
          if (level == 15) begin
            expected_depth[node[320 + 32*c +: 32]]++;
          end else begin
            visit_rays.push_back(hits);
            visit_pointer.push_back(node[320 + 32*c +: 32]);
            visit_level.push_back(level + 1);
          end
        end
      end
    end
  endtask

  function automatic bit same_leaf(input int seen [logic [59:0]], input int expected [logic [59:0]]);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (expected[key]) begin
      if (!seen.exists(key) || seen[key] != expected[key]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit same_pointer(input int seen [logic [31:0]], input int expected [logic [31:0]]);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (expected[key]) begin
      if (!seen.exists(key) || seen[key] != expected[key]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Waits for a batch-done record and checks every record before it
  task automatic check_batch(input string name, input int rays);
    logic [63:0] record;
    int          leaf_seen [logic [59:0]];
    int          depth_seen [logic [31:0]];
    int          watchdog;
    bit          done;
    done     = 1'b0;
    watchdog = 0;
    while (!done) begin
      @(posedge clk);
      watchdog++;
      if (watchdog > 200000) begin
        fail($sformatf("%s: no batch-done record", name));
        return;
      end
      while (received.size() > 0 && !done) begin
        record = received.pop_front();
        case (record[63:60])
          4'd1: leaf_seen[record[59:0]]++;
          4'd5: depth_seen[record[31:0]]++;
          4'd2: done = 1'b1;
          default: fail($sformatf("%s: unexpected record %h", name, record));
        endcase
      end
    end
    if (record[43:32] != rays[11:0] || record[31:0] != expected_leaf_count) begin
      fail($sformatf("%s: batch-done %h, expected %0d rays and %0d leaf records", name, record, rays, expected_leaf_count));
    end
    if (!same_leaf(leaf_seen, expected_leaf)) begin
      fail($sformatf("%s: leaf records differ (%0d kinds seen, %0d expected)", name, leaf_seen.size(), expected_leaf.size()));
    end
    if (!same_pointer(depth_seen, expected_depth)) begin
      fail($sformatf("%s: depth error records differ (%0d seen, %0d expected)", name, depth_seen.size(), expected_depth.size()));
    end
    if (rays != 0 && !same_pointer(requests_seen, expected_requests)) begin
      fail($sformatf("%s: node requests differ (%0d pointers seen, %0d expected)", name, requests_seen.size(), expected_requests.size()));
    end
    requests_seen.delete();
    $display("%s: %0d rays, %0d leaf records, %0d depth errors, %0d node pointers, %0d cycles", name, rays,
             expected_leaf_count, expected_depth.size(), expected_requests.size(), watchdog);
  endtask

  task automatic load_batch(input int rays, input int first_id, input bit end_packet, input int width = 26);
    batch_rays.delete();
    for (int k = 0; k < rays; k++) begin
      batch_rays.push_back(make_ray(first_id + k, $urandom % width, $urandom % 18, ($urandom % 3) == 0));
      send(batch_rays[k]);
    end
    if (end_packet) begin
      send_control(4'd3);
    end
  endtask

  task automatic check_status(input logic [63:0] expected);
    int watchdog;
    watchdog = 0;
    while (received.size() == 0) begin
      @(posedge clk);
      watchdog++;
      if (watchdog > 1000) begin
        fail("no status record");
        return;
      end
    end
    if (received[0] != expected) begin
      fail($sformatf("status record %h, expected %h", received[0], expected));
    end
    void'(received.pop_front());
  endtask

  // ===================================================================
  // Sequence
  // ===================================================================

  initial begin
    build_scene();
    apply_reset(10);

    // Registers and status
    write_register(8'h00, ROOT);
    write_register(8'h01, 32'd40);
    write_register(8'h02, 32'd3);
    sensor_temperature = 10'h1a5;
    sensor_droop       = 6'h12;
    write_register(8'h03, 32'h0030_5501);
    send_control(4'd4);
    check_status({4'd3, 42'd0, 1'b1, 1'b0, 6'h12, 10'h1a5});

    // Batch started by its size, with the output held off until traversal has ended. The rays miss
    // the chain, so every leaf record fits in the partitions' leaf FIFOs meanwhile.
    ready_percent = 0;
    load_batch(40, 1000, 1'b0, 16);
    reference(ROOT);
    fork
      begin
        repeat (1500) @(posedge clk);
        ready_percent = 70;
      end
    join_none
    check_batch("size batch", 40);

    // Batch end after a full batch gives a zero-count batch-done
    expected_leaf.delete();
    expected_depth.delete();
    expected_requests.delete();
    expected_leaf_count = 0;
    send_control(4'd3);
    check_batch("empty batch", 0);

    // Two root groups, refusals and output stalls
    write_register(8'h01, 32'd0);
    write_register(8'h02, 32'd0);
    write_register(8'h03, 32'h0000_0000);
    send_control(4'd4);
    send_control(4'd7);
    check_status({4'd3, 60'd0});
    refuse_offers = 3;
    ready_percent = 30;
    load_batch(600, 5000, 1'b1);
    reference(ROOT);
    check_batch("two-group batch", 600);
    ready_percent = 80;

    // Full batch of four root groups, then a batch end with no rays
    load_batch(2048, 40000, 1'b1);
    reference(ROOT);
    check_batch("full batch", 2048);
    expected_leaf.delete();
    expected_depth.delete();
    expected_requests.delete();
    expected_leaf_count = 0;
    check_batch("batch end after a full batch", 0);

    // Droop alarm held over part of a batch
    sensor_droop = 6'h28;
    write_register(8'h03, 32'h0010_8001);
    send_control(4'd4);
    check_status({4'd3, 42'd0, 1'b1, 1'b1, 6'h28, 10'h1a5});
    load_batch(200, 7000, 1'b1);
    reference(ROOT);
    fork
      begin
        repeat (1500) @(posedge clk);
        sensor_droop = 6'h02;
      end
    join_none
    check_batch("batch under alarm", 200);

    // Reset in the middle of traversal
    load_batch(300, 9000, 1'b1);
    repeat (700) @(posedge clk);
    apply_reset(8);
    send_queue.delete();
    write_register(8'h00, ROOT);
    load_batch(130, 20000, 1'b1);
    reference(ROOT);
    check_batch("batch after reset", 130);

    // Records queued during reset meet ray_in_ready in its first cycle
    reset_over = 1'b0;
    fork
      begin
        apply_reset(8);
        reset_over = 1'b1;
      end
    join_none
    repeat (2) @(negedge clk);
    write_register(8'h00, ROOT);
    write_register(8'h01, 32'd9);
    load_batch(9, 30000, 1'b0);
    reference(ROOT);
    wait (reset_over);
    check_batch("nine-ray batch", 9);

    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
