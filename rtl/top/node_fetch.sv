// =====================================================================
// node_fetch.sv
// Node requests, response copies and child capture
// =====================================================================

module node_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset_stage1,
  input  logic               scan_en,
  input  logic               commit_valid,
  input  logic [31:0]        commit_pointer,
  input  logic               complete,
  input  logic [7:0]         done_valid,
  output logic               node_req_valid,
  input  logic               node_req_ready,
  output logic [31:0]        node_req_addr,
  input  logic               node_rsp_valid,
  output logic               node_rsp_ready,
  input  logic [511:0]       node_rsp_data,
  output logic [1:0]         copy_valid,
  output logic [1:0][447:0]  copy_data,
  output logic [7:0]         head_child_types,
  output logic [127:0]       head_child_pointers
);

  // Visits in commit order
  logic [31:0]  visit_pointer [4];
  logic [7:0]   child_types [4];
  logic [127:0] child_pointers [4];
  logic [1:0]   commit_index;
  logic [1:0]   request_index;
  logic [1:0]   broadcast_index;
  logic [1:0]   complete_index;
  logic [2:0]   unrequested;
  logic [2:0]   uncompleted;
  logic [1:0]   awaiting;

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      visit_pointer[commit_index] <= commit_pointer;
    end
  end

  // Request issue
  logic request_valid_q;
  logic request_issue;
  logic request_taken;
  logic response_ready_q;
  logic response_taken;

  assign node_req_valid = request_valid_q & reset_stage1;
  assign request_taken  = node_req_valid & node_req_ready;
  // A request counts from its issue until its response is taken, so the
  // port never holds more than three.
  assign request_issue  = !request_valid_q && unrequested != 3'd0 && awaiting != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      commit_index    <= 2'd0;
      request_index   <= 2'd0;
      complete_index  <= 2'd0;
      unrequested     <= 3'd0;
      uncompleted     <= 3'd0;
      awaiting        <= 2'd0;
    end else begin
      if (request_issue) begin
        request_valid_q <= 1'b1;
        request_index   <= request_index + 2'd1;
      end else if (request_taken) begin
        request_valid_q <= 1'b0;
      end
      if (commit_valid) begin
        commit_index <= commit_index + 2'd1;
      end
      if (complete) begin
        complete_index <= complete_index + 2'd1;
      end
      unrequested <= unrequested + {2'd0, commit_valid} - {2'd0, request_issue};
      uncompleted <= uncompleted + {2'd0, request_issue} - {2'd0, complete};
      awaiting    <= awaiting + {1'b0, request_issue} - {1'b0, response_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      node_req_addr <= visit_pointer[request_index];
    end
  end

  // Response port register
  logic [1:0] nodes_held [8];
  logic [1:0] nodes_held_next [8];
  logic [7:0] partition_open;

  assign node_rsp_ready = response_ready_q & reset_stage1;
  assign response_taken = node_rsp_valid & node_rsp_ready;

  // Broadcast only while every partition holds fewer than two nodes of open visits.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      nodes_held_next[p] = nodes_held[p] + {1'b0, response_taken} - {1'b0, done_valid[p]};
      partition_open[p]  = nodes_held_next[p] < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready_q <= 1'b0;
      broadcast_index  <= 2'd0;
      for (int p = 0; p < 8; p++) begin
        nodes_held[p] <= 2'd0;
      end
    end else begin
      response_ready_q <= &partition_open;
      if (copy_valid[1]) begin
        broadcast_index <= broadcast_index + 2'd1;
      end
      for (int p = 0; p < 8; p++) begin
        nodes_held[p] <= nodes_held_next[p];
      end
    end
  end

  // One register copy for each partition group, so that the layout can
  // place each copy between the ports and its own partitions. Copy 0
  // drives column 1 and copy 1 columns 2 and 3 (node_bcast).
  node_copy u_node_copy0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (response_taken),
    .load_data  (node_rsp_data[447:0]),
    .node_valid (copy_valid[0]),
    .node_data  (copy_data[0])
  );

  node_copy u_node_copy1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (response_taken),
    .load_data  (node_rsp_data[447:0]),
    .node_valid (copy_valid[1]),
    .node_data  (copy_data[1])
  );

  // Child capture at broadcast, from copy 1, which stands nearer the ports
  logic [3:0] capture_write;
  logic [3:0] capture_clock;

  always_comb begin
    capture_write = 4'd0;
    capture_write[broadcast_index] = copy_valid[1];
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_capture
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock[slot])
    );

    logic [135:0] capture;

    always_ff @(posedge capture_clock[slot]) begin
      capture <= copy_data[1][447:312];
    end

    assign child_types[slot]    = capture[7:0];
    assign child_pointers[slot] = capture[135:8];
  end

  assign head_child_types    = child_types[complete_index];
  assign head_child_pointers = child_pointers[complete_index];

  // Port checks
  logic [2:0] port_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_outstanding <= 3'd0;
    end else begin
      port_outstanding <= port_outstanding + {2'd0, request_taken} - {2'd0, response_taken};
    end
  end

  // The checks act once this unit has seen its reset: from a random
  // start state the registers hold nothing of the design yet.
  // The flag has no load outside the checks, so synthesis, which drops
  // the checks, drops it too.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The copies' node fields have no reset, so they are compared from the
  // first node that both have loaded. Like the flag above, this one has
  // no load outside the checks.
  logic copies_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (response_taken) begin
      copies_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (port_outstanding <= 3'd3) else $error("node_fetch: more than three node requests outstanding");
      assert (!(response_taken && port_outstanding == 3'd0)) else $error("node_fetch: node response without a request");
      assert (!(commit_valid && unrequested + uncompleted == 3'd4)) else $error("node_fetch: fifth visit committed");
      assert (copy_valid[0] === copy_valid[1]) else $error("node_fetch: node copies differ in valid");
      assert (!copies_loaded || copy_data[0] === copy_data[1]) else $error("node_fetch: node copies differ in data");
      for (int p = 0; p < 8; p++) begin
        assert (!(done_valid[p] && nodes_held[p] == 2'd0)) else $error("node_fetch: completion without a node");
      end
    end
  end

endmodule
