// =====================================================================
// part_ctrl.sv
// Offer answer, decisions, visit queue and completion
// =====================================================================

module part_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             offer_valid,
  input  logic [5:0]       offer_entry,
  input  logic [23:0]      offer_children,
  input  logic             offer_last,
  output logic             answer_valid,
  output logic             answer_accept,
  input  logic             decide_valid,
  input  logic             decide_commit,
  input  logic [5:0]       decide_entry,
  input  logic             node_valid,
  input  logic             node_index,
  input  logic [1:0][7:0]  node_child_types,
  output logic             done_valid,
  output logic [3:0]       done_mask,

  output logic             list_offer_lookup,
  output logic [5:0]       list_offer_entry,
  input  logic             list_offer_has_rays,
  input  logic [5:0]       list_offer_chunk,
  input  logic             list_reservation_held,
  input  logic             list_reservation_match,
  input  logic             list_allocation_grant,
  output logic             list_reserve,
  output logic             list_retag,
  output logic [5:0]       list_decide_entry,
  input  logic             list_decide_match,
  input  logic [3:0][5:0]  list_reservation_chunk,
  output logic             list_install,
  output logic [3:0][5:0]  list_install_entry,
  output logic             list_release,
  output logic             list_free_valid,
  output logic             list_free_own,
  output logic [5:0]       list_free_entry,
  output logic [5:0]       list_free_chunk,
  output logic [3:0]       list_free_child,
  output logic [3:0][5:0]  list_free_child_entry,
  output logic [3:0][5:0]  list_free_child_chunk,
  output logic             list_drop_valid,
  output logic [3:0]       list_drop_child,
  output logic [3:0][5:0]  list_drop_child_entry,
  output logic [3:0][5:0]  list_drop_child_chunk,
  input  logic [3:0][3:0]  queue_count_next,
  input  logic [3:0]       queue_pop,

  input  logic             read_done_valid,
  input  logic [1:0]       read_done_visit,
  input  logic             finish_valid,
  input  logic [1:0]       finish_visit,
  input  logic [3:0]       finish_mask,

  output logic [3:0]       visit_valid,
  output logic [3:0][5:0]  visit_entry,
  output logic [3:0][3:0][5:0] visit_child_entry,
  output logic [3:0][3:0][5:0] visit_child_chunk,
  output logic [3:0]       visit_last,
  output logic [3:0]       visit_has_node,
  output logic [3:0]       visit_node_index,
  output logic [3:0]       visit_read_done,
  output logic [1:0]       node_visit
);

  // =====================================================================
  // Port registers
  // =====================================================================

  logic             offer_valid_q;
  logic [5:0]       offer_entry_q;
  logic [23:0]      offer_children_q;
  logic             offer_last_q;
  logic             decide_valid_q;
  logic             decide_commit_q;
  logic [5:0]       decide_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      decide_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= offer_valid;
      decide_valid_q <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      offer_entry_q <= offer_entry;
      offer_children_q <= offer_children;
      offer_last_q <= offer_last;
    end
    if (decide_valid) begin
      decide_commit_q <= decide_commit;
      decide_entry_q <= decide_entry;
    end
  end

  // =====================================================================
  // Offer answer
  // =====================================================================

  logic             needs_chunks;
  logic             accept;
  logic [5:0]       pending_entry;
  logic [3:0][5:0]  pending_children;
  logic             pending_last;
  logic             pending_has_rays;
  logic [5:0]       pending_chunk;

  assign list_offer_lookup = offer_valid_q;
  assign list_offer_entry = offer_entry_q;
  assign needs_chunks = !offer_last_q && list_offer_has_rays;

  // A reservation left by a lost decision is taken over by the new offer
  // rather than leaked, because the top has at most one offer open.
  assign list_reserve = offer_valid_q && needs_chunks && !list_reservation_held && list_allocation_grant;
  assign list_retag = offer_valid_q && needs_chunks && list_reservation_held && !list_reservation_match;
  assign accept = !needs_chunks || list_reservation_held || list_allocation_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_accept <= 1'b0;
    end else begin
      answer_valid <= offer_valid_q;
      answer_accept <= offer_valid_q && accept;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid_q) begin
      pending_entry <= offer_entry_q;
      pending_children <= offer_children_q;
      pending_last <= offer_last_q;
      pending_has_rays <= list_offer_has_rays;
      pending_chunk <= list_offer_chunk;
    end
  end

  // =====================================================================
  // Decision
  // =====================================================================

  logic commit;

  assign list_decide_entry = decide_entry_q;
  assign commit = decide_valid_q && decide_commit_q;
  assign list_install = commit && list_decide_match;
  assign list_install_entry = pending_children;
  assign list_release = decide_valid_q && !decide_commit_q && list_decide_match;

  // =====================================================================
  // Visit queue
  // =====================================================================

  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       visit_count;
  logic [3:0]       visit_has_rays;
  logic [3:0]       visit_reserved;
  logic [3:0][5:0]  visit_chunk;
  logic [3:0]       visit_finished;
  logic [3:0][3:0]  visit_mask;
  logic [3:0][3:0]  visit_writes_clear;
  logic             head_complete;

  // Head completion
  // A visit with rays waits for its last ray to leave hit_route and for
  // the words ahead of its flush in each position queue. A visit without
  // rays needs only its node and the reader having passed it.
  always_comb begin
    if (visit_has_rays[head]) begin
      head_complete = visit_valid[head] && visit_finished[head] && (&visit_writes_clear[head]);
    end else begin
      head_complete = visit_valid[head] && visit_has_node[head] && visit_read_done[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      node_visit <= '0;
      visit_count <= '0;
      visit_valid <= '0;
      done_valid <= 1'b0;
      done_mask <= '0;
    end else begin
      done_valid <= head_complete;
      done_mask <= head_complete ? visit_mask[head] : 4'd0;

      if (head_complete) begin
        visit_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end

      if (commit) begin
        visit_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end

      if (node_valid) begin
        node_visit <= node_visit + 2'd1;
      end

      visit_count <= visit_count + 3'(commit) - 3'(head_complete);
    end
  end

  // Visit fields
  always_ff @(posedge clk) begin
    if (commit) begin
      visit_entry[tail] <= pending_entry;
      visit_child_entry[tail] <= pending_children;
      visit_last[tail] <= pending_last;
      visit_has_rays[tail] <= pending_has_rays;
      visit_reserved[tail] <= list_decide_match;
      visit_chunk[tail] <= pending_chunk;
      visit_child_chunk[tail] <= list_reservation_chunk;
    end
  end

  // Visit progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_has_node <= '0;
      visit_read_done <= '0;
      visit_finished <= '0;
    end else begin
      if (commit) begin
        visit_has_node[tail] <= 1'b0;
        visit_read_done[tail] <= 1'b0;
        visit_finished[tail] <= 1'b0;
        visit_mask[tail] <= '0;
      end

      // A node may arrive in the cycle its visit is committed
      if (node_valid) begin
        visit_has_node[node_visit] <= 1'b1;
        visit_node_index[node_visit] <= node_index;
      end

      if (read_done_valid) begin
        visit_read_done[read_done_visit] <= 1'b1;
      end

      if (finish_valid) begin
        visit_finished[finish_visit] <= 1'b1;
        visit_mask[finish_visit] <= finish_mask;
      end
    end
  end

  // Queue words ahead of each finished visit
  for (genvar visit = 0; visit < 4; visit++) begin : g_visit
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic [3:0] writes_left;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          writes_left <= '0;
        end else if (finish_valid && (finish_visit == 2'(visit))) begin
          writes_left <= queue_count_next[position];
        end else if (commit && (tail == 2'(visit))) begin
          writes_left <= '0;
        end else if (queue_pop[position] && (writes_left != 4'd0)) begin
          writes_left <= writes_left - 4'd1;
        end
      end

      assign visit_writes_clear[visit][position] = (writes_left == 4'd0);
    end
  end

  // =====================================================================
  // Chunk release at node arrival
  // =====================================================================

  // The node is in node_buf from the edge that ends node_valid, so its
  // child types are read a cycle later. The chunks reserved for leaf and
  // empty children are freed then, in the same cycle in which the top's
  // entries for them return to its pool.
  logic             arrive_q;
  logic [1:0]       arrive_visit;
  logic [7:0]       arrive_types;
  logic [3:0]       arrive_internal;
  logic [3:0][3:0]  visit_internal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= 1'b0;
    end else begin
      arrive_q <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (node_valid) begin
      arrive_visit <= node_visit;
    end
  end

  assign arrive_types = node_child_types[visit_node_index[arrive_visit]];

  always_comb begin
    for (int child = 0; child < 4; child++) begin
      arrive_internal[child] = (arrive_types[2 * child +: 2] == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_q) begin
      visit_internal[arrive_visit] <= arrive_internal;
    end
  end

  assign list_drop_valid = arrive_q && visit_reserved[arrive_visit];
  assign list_drop_child = ~arrive_internal;
  assign list_drop_child_entry = visit_child_entry[arrive_visit];
  assign list_drop_child_chunk = visit_child_chunk[arrive_visit];

  // =====================================================================
  // Chunk release at completion
  // =====================================================================

  assign list_free_valid = head_complete;
  assign list_free_own = visit_has_rays[head];
  assign list_free_entry = visit_entry[head];
  assign list_free_chunk = visit_chunk[head];
  assign list_free_child = visit_reserved[head] ? (visit_internal[head] & ~visit_mask[head]) : 4'd0;
  assign list_free_child_entry = visit_child_entry[head];
  assign list_free_child_chunk = visit_child_chunk[head];

  // =====================================================================
  // Checks
  // =====================================================================

  // The checks act once this unit has seen its reset: from a random
  // start state the registers hold nothing of the design yet. The
  // partition's reset leaves the top's three-stage reset pipeline, whose
  // values at the first three edges after power-up are random, so a low
  // among them can end before the top itself is reset. Only a reset seen
  // at three edges in a row arms the checks: a power-up run of lows that
  // ends at one of those three edges is at most two long, and the top
  // bench holds its start-up reset for eight edges or more.
  // The flags have no load outside the checks, so synthesis, which drops
  // the checks, drops them too.
  logic [1:0] reset_run = 2'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 2'd0 : reset_run + 2'(reset_run != 2'd3);
    if (!rst_n && reset_run == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!commit || (visit_count != 3'd4) || head_complete)
        else $error("visit queue overflow");
      assert (!commit || (decide_entry_q == pending_entry))
        else $error("commit of entry %0d without its offer", decide_entry_q);
      assert (!commit || pending_last || !pending_has_rays || list_decide_match)
        else $error("commit of entry %0d without a reservation", decide_entry_q);
      assert (!node_valid || (commit && (node_visit == tail))
           || (visit_valid[node_visit] && !visit_has_node[node_visit]))
        else $error("node without a committed visit");
    end
  end

endmodule
