// =====================================================================
// level_sched.sv
// Visit pool, level queues, admission and completion
// =====================================================================

module level_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         batch_start,
  input  logic [11:0]  batch_rays,
  input  logic [31:0]  root_pointer,
  input  logic [2:0]   max_visits,
  input  logic         batch_closed,
  output logic         traversal_done,
  output logic         offer_valid,
  output logic [5:0]   offer_entry,
  output logic [23:0]  offer_children,
  output logic         offer_last,
  output logic         decide_valid,
  output logic         decide_commit,
  output logic [5:0]   decide_entry,
  input  logic [7:0]   part_answer_valid,
  input  logic [7:0]   part_answer_accept,
  input  logic [7:0]   part_done_valid,
  input  logic [3:0]   part_done_mask [8],
  output logic [7:0]   done_valid,
  output logic         commit_valid,
  output logic [31:0]  commit_pointer,
  output logic         complete,
  input  logic [7:0]   head_child_types,
  input  logic [127:0] head_child_pointers,
  input  logic         arrive_valid,
  input  logic [7:0]   arrive_types,
  output logic         error_valid,
  output logic [31:0]  error_pointer,
  input  logic         error_taken
);

  localparam logic [3:0] LEVEL_LAST = 4'd15;
  localparam logic [6:0] POOL_SIZE  = 7'd64;

  typedef enum logic [1:0] {
    ADMIT_IDLE,
    ADMIT_INIT,
    ADMIT_WAIT,
    ADMIT_DECIDE
  } admit_state_t;

  admit_state_t admit_state;

  // Partition input registers
  logic [7:0] answer_valid_q;
  logic [7:0] answer_accept_q;
  logic [3:0] done_mask_q [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 8'd0;
      done_valid     <= 8'd0;
    end else begin
      answer_valid_q <= part_answer_valid;
      done_valid     <= part_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_accept_q <= part_answer_accept;
    for (int p = 0; p < 8; p++) begin
      done_mask_q[p] <= part_done_mask[p];
    end
  end

  // Pool tables
  logic [31:0] pointer_table [64];
  logic [5:0]  next_table [64];
  logic [5:0]  queue_head [16];
  logic [5:0]  queue_tail [16];
  logic [15:0] queue_valid;
  logic [63:0] free_map;
  logic [6:0]  free_count;
  logic [6:0]  pending_count;

  // Visits in flight, in commit order
  logic [5:0]  flight_entry [4];
  logic [3:0]  flight_level [4];
  logic [23:0] flight_children [4];
  logic [2:0]  flight_held [4];
  logic [3:0]  flight_valid;
  logic [1:0]  flight_head;
  logic [1:0]  flight_tail;
  logic [2:0]  flight_count;

  // Completion reports
  logic [1:0]  done_index [8];
  logic [7:0]  done_got [4];
  logic [3:0]  done_hits [4];

  // Batch registers
  logic        batch_active;
  logic        wait_completion;
  logic [2:0]  root_index;
  logic [2:0]  root_last;

  // =====================================================================
  // Free entries
  // =====================================================================

  // Four free entries are found over two cycles, so an admission takes
  // them at once. Releases only add entries, so a found entry stays free
  // until the admission takes it, and every take restarts the search.
  logic        take;
  logic        take_quad;
  logic [5:0]  take_entry;
  logic [63:0] release_mask;
  logic [3:0]  release_count;
  logic [63:0] release_mask_q;
  logic [3:0]  release_count_q;

  logic [5:0]  first_free;
  logic [5:0]  last_free;
  logic [5:0]  first_free_q;
  logic [5:0]  last_free_q;
  logic        pair_ready_q;
  logic [63:0] second_map;
  logic [5:0]  second_first;
  logic [5:0]  second_last;
  logic [5:0]  quad_entry [4];
  logic        quad_ready_q;

  // Lowest set bit of the free map, of the map without the first pair,
  // and of both reversed, each in groups of eight and then the lowest
  // group, so the search is two short encoders and a multiplexer
  logic [3:0][63:0]     search_bits;
  logic [3:0][7:0]      search_any;
  logic [3:0][7:0][2:0] search_low;
  logic [3:0][2:0]      search_group;
  logic [3:0][5:0]      search_index;

  always_comb begin
    second_map = free_map;
    second_map[first_free_q] = 1'b0;
    second_map[last_free_q]  = 1'b0;
    search_bits[0] = free_map;
    search_bits[2] = second_map;
    for (int entry = 0; entry < 64; entry++) begin
      search_bits[1][entry] = free_map[63 - entry];
      search_bits[3][entry] = second_map[63 - entry];
    end
  end

  always_comb begin
    for (int search = 0; search < 4; search++) begin
      for (int g = 0; g < 8; g++) begin
        search_any[search][g] = search_bits[search][8*g +: 8] != 8'd0;
        search_low[search][g] = 3'd0;
        for (int b = 7; b >= 0; b--) begin
          if (search_bits[search][8*g + b]) begin
            search_low[search][g] = b[2:0];
          end
        end
      end
      search_group[search] = 3'd0;
      for (int g = 7; g >= 0; g--) begin
        if (search_any[search][g]) begin
          search_group[search] = g[2:0];
        end
      end
      search_index[search] = {search_group[search], search_low[search][search_group[search]]};
    end
  end

  assign first_free   = search_index[0];
  assign last_free    = ~search_index[1];
  assign second_first = search_index[2];
  assign second_last  = ~search_index[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready_q <= 1'b0;
      quad_ready_q <= 1'b0;
    end else begin
      pair_ready_q <= !take && free_count >= 7'd2;
      quad_ready_q <= !take && pair_ready_q && free_count >= 7'd4;
    end
  end

  always_ff @(posedge clk) begin
    first_free_q  <= first_free;
    last_free_q   <= last_free;
    quad_entry[0] <= first_free_q;
    quad_entry[1] <= last_free_q;
    quad_entry[2] <= second_first;
    quad_entry[3] <= second_last;
  end

  // =====================================================================
  // Admission test pipeline
  // =====================================================================

  // The test runs every cycle on a snapshot of the queues and the visits in
  // flight, and its result is used three cycles later. Between the two,
  // completions and node arrivals only release entries or move a child
  // entry from its visit to its queue, so the counts of the snapshot are
  // never below those at the use. An offer, a take or a dequeue changes the
  // state in the other direction, so it voids the results in the pipeline.
  logic        snapshot_allowed;
  logic        admit_fire;

  // Level search
  logic [3:0] deepest;

  always_comb begin
    deepest = 4'd0;
    for (int level = 0; level < 16; level++) begin
      if (queue_valid[level]) begin
        deepest = level[3:0];
      end
    end
  end

  // Stage 1: deepest level and the held entries
  logic       pick_valid_q;
  logic [3:0] deepest_q;
  logic       flight_empty_q;
  logic [6:0] pending_q;
  logic [4:0] held;
  logic [4:0] held_q;

  always_comb begin
    held = 5'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (flight_valid[slot]) begin
        held = held + {2'd0, flight_held[slot]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= snapshot_allowed && queue_valid != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    deepest_q      <= deepest;
    flight_empty_q <= flight_count == 3'd0;
    pending_q      <= pending_count;
    held_q         <= held;
  end

  // Stage 2: candidate and the room at its child level
  // The candidate's child level Lc + 1 is at least 1, where the limit of
  // 18 exceeds the 16 entries that four visits in flight can hold, so the
  // room never falls below zero.
  logic       look_valid_q;
  logic [5:0] candidate_q;
  logic [3:0] candidate_level_q;
  logic       look_last_q;
  logic       look_flight_empty_q;
  logic [6:0] look_pending_q;
  logic [6:0] room_q;

  // Pending visits and held child entries allowed before a candidate whose
  // children lie at level L: 64 less its net 3 entries less the descent
  // 3 * (15 - L) + 1 from L, or 61 at level 15
  function automatic logic [6:0] held_limit(logic [3:0] level);
    return level == LEVEL_LAST ? 7'd61 : 7'd15 + {2'd0, level, 1'b0} + {3'd0, level};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
    end else begin
      look_valid_q <= pick_valid_q && snapshot_allowed;
    end
  end

  always_ff @(posedge clk) begin
    candidate_q         <= queue_head[deepest_q];
    candidate_level_q   <= deepest_q;
    look_last_q         <= deepest_q == LEVEL_LAST;
    look_flight_empty_q <= flight_empty_q;
    look_pending_q      <= pending_q;
    room_q              <= held_limit(deepest_q + 4'd1) - {2'd0, held_q};
  end

  // Stage 3: depth-first bound
  // A level-15 candidate takes no entries and passes.
  logic       pass;
  logic [6:0] need;

  assign pass = look_last_q || look_pending_q <= room_q;
  assign need = look_last_q ? 7'd0 : 7'd4;

  logic       test_valid_q;
  logic [5:0] test_entry_q;
  logic [3:0] test_level_q;
  logic       test_last_q;
  logic       test_free_q;
  logic [6:0] test_need_q;
  logic       test_pass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid_q <= 1'b0;
    end else begin
      test_valid_q <= look_valid_q && snapshot_allowed;
    end
  end

  always_ff @(posedge clk) begin
    test_entry_q <= candidate_q;
    test_level_q <= candidate_level_q;
    test_last_q  <= look_last_q;
    test_free_q  <= look_flight_empty_q;
    test_need_q  <= need;
    test_pass_q  <= pass;
  end

  // Stage 4: test against the free entries of this cycle
  // With nothing in flight at the snapshot the candidate is the deepest
  // pending visit, which is admitted without the depth-first bound.
  logic admit;
  logic admit_room;

  assign admit      = free_count >= test_need_q && (test_free_q || test_pass_q);
  assign admit_room = test_last_q || quad_ready_q;
  assign admit_fire = admit_state == ADMIT_IDLE && batch_active && test_valid_q && flight_count < max_visits
                   && !wait_completion && admit && admit_room;

  assign snapshot_allowed = admit_state == ADMIT_IDLE && batch_active && !admit_fire;

  // =====================================================================
  // Offer and decision
  // =====================================================================

  logic [5:0] offered_entry_q;
  logic [3:0] offered_level_q;
  logic       offered_last_q;
  logic [5:0] children_q [4];
  logic [7:0] answered_q;
  logic       accepted_q;
  logic       dequeue;
  logic       cancel;

  assign dequeue = admit_state == ADMIT_DECIDE && accepted_q;
  assign cancel  = admit_state == ADMIT_DECIDE && !accepted_q;

  // One-hot copy of the offered entry
  // The pointer and link of the offered entry are read through it, since a
  // six-bit select fanned out to 64 rows of 38 bits missed the clock
  // (top placement 3).
  logic [63:0] offered_onehot_q;
  logic [31:0] offered_pointer;
  logic [31:0] offered_pointer_q;
  logic [5:0]  offered_next;

  always_comb begin
    offered_pointer = '0;
    offered_next = '0;
    for (int entry = 0; entry < 64; entry++) begin
      if (offered_onehot_q[entry]) begin
        offered_pointer = offered_pointer | pointer_table[entry];
        offered_next = offered_next | next_table[entry];
      end
    end
  end

  // The pointer is registered in every cycle and taken at the decision,
  // which comes at least three cycles after the offer, so the 64-row
  // select ends at a register. The row of an offered entry is not written
  // while the offer stands.
  always_ff @(posedge clk) begin
    offered_pointer_q <= offered_pointer;
  end

  always_ff @(posedge clk) begin
    if (admit_fire) begin
      offered_entry_q <= test_entry_q;
      offered_onehot_q <= 64'd1 << test_entry_q;
      offered_level_q <= test_level_q;
      offered_last_q  <= test_last_q;
      for (int c = 0; c < 4; c++) begin
        children_q[c] <= quad_entry[c];
      end
    end
  end

  // =====================================================================
  // Completion of the oldest visit
  // =====================================================================

  // The first cycle releases the visit's own entry and its internal
  // children that no ray hit, and each later cycle queues one hit child,
  // so the visit leaves flight with its last child queued. Leaf and empty
  // children left at the node's arrival.
  logic        head_ready;
  logic        finish_busy;
  logic        finish_last;
  logic [3:0]  finish_hits;
  logic [3:0]  finish_level_next;
  logic [3:0]  head_level;
  logic [1:0]  finish_child;
  logic [3:0]  finish_rest;
  logic        finish_start;
  logic        finish_step;
  logic        finish_end;
  logic [3:0]  head_internal;
  logic [3:0]  head_hits;
  logic [5:0]  child_entry;
  logic [23:0] finish_children;
  logic [5:0]  finish_tail;
  logic [31:0] child_pointer;

  assign head_ready = flight_valid[flight_head] && done_got[flight_head] == 8'hff;
  assign head_level = flight_level[flight_head];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_internal[c] = head_child_types[2*c +: 2] == 2'd1;
    end
    head_hits = done_hits[flight_head] & head_internal;
  end

  // The child fields of node_fetch move to the next visit only at the end
  // of the cycle of the completion pulse, so no completion starts in it.
  assign finish_start = !finish_busy && !complete && head_ready && admit_state != ADMIT_INIT;

  // Lowest child still to queue
  always_comb begin
    finish_child = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (finish_hits[c]) begin
        finish_child = c[1:0];
      end
    end
    finish_rest = finish_hits;
    finish_rest[finish_child] = 1'b0;
  end

  assign child_entry       = finish_children[6*finish_child +: 6];
  assign child_pointer     = head_child_pointers[32*finish_child +: 32];

  // A depth error waits for the record queue before the next child.
  assign finish_step = finish_busy && !(finish_last && error_valid && !error_taken);
  assign finish_end  = (finish_start && head_hits == 4'd0) || (finish_step && finish_rest == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_busy <= 1'b0;
    end else begin
      if (finish_start && head_hits != 4'd0) begin
        finish_busy <= 1'b1;
      end
      if (finish_step && finish_rest == 4'd0) begin
        finish_busy <= 1'b0;
      end
    end
  end

  // The visit's child entries and the tail of the queue that its children
  // join are copied at the start, so that neither the flight slot select
  // nor the tail select by level lies in front of the queue writes. Only
  // this visit enqueues until it ends, so the copy of the tail follows
  // each of its children.
  always_ff @(posedge clk) begin
    if (finish_start) begin
      finish_last       <= head_level == LEVEL_LAST;
      finish_level_next <= head_level + 4'd1;
      finish_hits       <= head_hits;
      finish_children   <= flight_children[flight_head];
      finish_tail       <= queue_tail[head_level + 4'd1];
    end else if (finish_step) begin
      finish_hits <= finish_rest;
      if (!finish_last) begin
        finish_tail <= child_entry;
      end
    end
  end

  // =====================================================================
  // Queue and free map requests
  // =====================================================================

  logic        enqueue;
  logic [5:0]  enqueue_entry;
  logic [5:0]  enqueue_tail;
  logic [3:0]  enqueue_level;
  logic [31:0] enqueue_pointer;
  logic [63:0] finish_release;
  logic [2:0]  finish_release_count;
  logic [3:0]  head_unused;
  logic [63:0] cancel_release;

  assign head_unused = head_internal & ~head_hits;

  always_comb begin
    finish_release       = 64'd0;
    finish_release_count = 3'd0;
    if (finish_start) begin
      finish_release[flight_entry[flight_head]] = 1'b1;
      finish_release_count                      = 3'd1;
      if (flight_level[flight_head] != LEVEL_LAST) begin
        for (int c = 0; c < 4; c++) begin
          if (head_unused[c]) begin
            finish_release[flight_children[flight_head][6*c +: 6]] = 1'b1;
          end
        end
        finish_release_count = 3'd1 + 3'(head_unused[0]) + 3'(head_unused[1]) + 3'(head_unused[2]) + 3'(head_unused[3]);
      end
    end
  end

  // Leaf and empty children at node arrival
  // Nodes arrive in commit order, so each arrival belongs to the flight
  // slot after that of the previous one. The entries of children that are
  // not internal are released at once, which lets more visits pass the
  // admission test while the visit's rays are tested.
  logic [1:0]  arrive_index;
  logic [3:0]  arrive_unused;
  logic [63:0] arrive_release;
  logic [2:0]  arrive_release_count;

  always_comb begin
    arrive_unused = 4'd0;
    for (int c = 0; c < 4; c++) begin
      arrive_unused[c] = arrive_valid && flight_level[arrive_index] != LEVEL_LAST && arrive_types[2*c +: 2] != 2'd1;
    end
    arrive_release = 64'd0;
    for (int c = 0; c < 4; c++) begin
      if (arrive_unused[c]) begin
        arrive_release[flight_children[arrive_index][6*c +: 6]] = 1'b1;
      end
    end
    arrive_release_count = 3'(arrive_unused[0]) + 3'(arrive_unused[1]) + 3'(arrive_unused[2]) + 3'(arrive_unused[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_index <= 2'd0;
    end else if (arrive_valid) begin
      arrive_index <= arrive_index + 2'd1;
    end
  end

  always_comb begin
    cancel_release = 64'd0;
    for (int c = 0; c < 4; c++) begin
      cancel_release[children_q[c]] = 1'b1;
    end
  end

  always_comb begin
    enqueue         = 1'b0;
    enqueue_entry   = {3'd0, root_index};
    enqueue_level   = 4'd0;
    enqueue_pointer = root_pointer;
    if (admit_state == ADMIT_INIT) begin
      enqueue = 1'b1;
    end else if (finish_busy && !finish_last) begin
      enqueue         = 1'b1;
      enqueue_entry   = child_entry;
      enqueue_level   = finish_level_next;
      enqueue_pointer = child_pointer;
    end
  end

  always_comb begin
    take          = 1'b0;
    take_quad     = 1'b0;
    take_entry    = {3'd0, root_index};
    release_mask  = finish_release | arrive_release;
    release_count = {1'b0, finish_release_count} + {1'b0, arrive_release_count};
    if (admit_state == ADMIT_INIT) begin
      take = 1'b1;
    end
    if (admit_fire && !test_last_q) begin
      take      = 1'b1;
      take_quad = 1'b1;
    end
    if (cancel && !offered_last_q) begin
      release_mask  = release_mask | cancel_release;
      release_count = release_count + 4'd4;
    end
  end

  // Level queues
  // A queue can take a child and give up its head in one cycle. When that
  // head is also its tail, the child becomes the new head.
  logic       dequeue_single;
  logic       dequeue_refill;
  logic [5:0] dequeue_next;

  assign dequeue_single = queue_head[offered_level_q] == queue_tail[offered_level_q];
  assign enqueue_tail   = admit_state == ADMIT_INIT ? queue_tail[0] : finish_tail;
  assign dequeue_refill = enqueue && enqueue_level == offered_level_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 16'd0;
    end else begin
      if (dequeue && dequeue_single) begin
        queue_valid[offered_level_q] <= 1'b0;
      end
      if (enqueue) begin
        queue_valid[enqueue_level] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= 7'd0;
    end else begin
      pending_count <= pending_count + {6'd0, enqueue} - {6'd0, dequeue};
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      queue_head[offered_level_q] <= dequeue_next;
    end
    if (enqueue) begin
      queue_tail[enqueue_level] <= enqueue_entry;
      if (!queue_valid[enqueue_level] || (dequeue && dequeue_single && dequeue_refill)) begin
        queue_head[enqueue_level] <= enqueue_entry;
      end
    end
  end

  // Link rows
  // A link is written a cycle after its enqueue, from registers, so that
  // the child select, the tail select and the queue's valid bit do not
  // lie in front of the 64 rows. A dequeue in that cycle of the entry
  // being linked takes the new link from the write registers instead.
  logic       link_write_valid_q;
  logic [5:0] link_write_entry_q;
  logic [5:0] link_write_data_q;
  logic       link_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write_valid_q <= 1'b0;
    end else begin
      link_write_valid_q <= enqueue && queue_valid[enqueue_level];
    end
  end

  always_ff @(posedge clk) begin
    link_write_entry_q <= enqueue_tail;
    link_write_data_q  <= enqueue_entry;
  end

  always_ff @(posedge clk) begin
    if (link_write_valid_q) begin
      next_table[link_write_entry_q] <= link_write_data_q;
    end
  end

  assign link_bypass  = link_write_valid_q && link_write_entry_q == offered_entry_q;
  assign dequeue_next = link_bypass ? link_write_data_q : offered_next;

  // Pointer rows, one clock gate each
  // A row is written a cycle after its enqueue, from registers, so that
  // neither the child select nor the entry decode lies in front of the 64
  // clock gates and 2,048 row bits. An entry is offered no earlier than
  // the fifth cycle after its enqueue, when its row has been written.
  logic        pointer_write_valid_q;
  logic [5:0]  pointer_write_entry_q;
  logic [31:0] pointer_write_data_q;
  logic [63:0] pointer_write;
  logic [63:0] pointer_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_write_valid_q <= 1'b0;
    end else begin
      pointer_write_valid_q <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      pointer_write_entry_q <= enqueue_entry;
      pointer_write_data_q  <= enqueue_pointer;
    end
  end

  always_comb begin
    pointer_write = 64'd0;
    pointer_write[pointer_write_entry_q] = pointer_write_valid_q;
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_pointer_row
    clock_gate u_gate (
      .clk         (clk),
      .enable      (pointer_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clock[entry])
    );

    logic [31:0] row;

    always_ff @(posedge pointer_clock[entry]) begin
      row <= pointer_write_data_q;
    end

    assign pointer_table[entry] = row;
  end

  // Free map
  // Released entries join the map one cycle late, which only delays their
  // use. The count is formed for both outcomes of the admission test, so
  // the test selects it at the end of the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_mask_q  <= 64'd0;
      release_count_q <= 4'd0;
    end else begin
      release_mask_q  <= release_mask;
      release_count_q <= release_count;
    end
  end

  logic [6:0] free_count_kept;
  logic [6:0] free_count_taken;
  logic [63:0] quad_mask;

  always_comb begin
    quad_mask = 64'd0;
    for (int c = 0; c < 4; c++) begin
      quad_mask[quad_entry[c]] = 1'b1;
    end
  end

  assign free_count_kept  = free_count + {3'd0, release_count_q} - {6'd0, admit_state == ADMIT_INIT};
  assign free_count_taken = free_count + {3'd0, release_count_q} - 7'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map   <= {64{1'b1}};
      free_count <= POOL_SIZE;
    end else begin
      free_map   <= (free_map | release_mask_q) & ~(take_quad ? quad_mask : 64'd0);
      free_count <= take_quad ? free_count_taken : free_count_kept;
      if (admit_state == ADMIT_INIT) begin
        free_map[take_entry] <= 1'b0;
      end
    end
  end

  // =====================================================================
  // Completion collection
  // =====================================================================

  logic [7:0] done_got_next [4];
  logic [3:0] done_hits_next [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      done_got_next[slot]  = done_got[slot];
      done_hits_next[slot] = done_hits[slot];
      if (finish_start && flight_head == slot[1:0]) begin
        done_got_next[slot]  = 8'd0;
        done_hits_next[slot] = 4'd0;
      end
      for (int p = 0; p < 8; p++) begin
        if (done_valid[p] && done_index[p] == slot[1:0]) begin
          done_got_next[slot][p] = 1'b1;
          done_hits_next[slot]   = done_hits_next[slot] | done_mask_q[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        done_got[slot]  <= 8'd0;
        done_hits[slot] <= 4'd0;
      end
      for (int p = 0; p < 8; p++) begin
        done_index[p] <= 2'd0;
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        done_got[slot]  <= done_got_next[slot];
        done_hits[slot] <= done_hits_next[slot];
      end
      for (int p = 0; p < 8; p++) begin
        if (done_valid[p]) begin
          done_index[p] <= done_index[p] + 2'd1;
        end
      end
    end
  end

  // =====================================================================
  // Visits in flight
  // =====================================================================

  // Child entries still held by each visit: four until its node arrives,
  // then its internal children until it completes
  always_ff @(posedge clk) begin
    if (dequeue) begin
      flight_entry[flight_tail]    <= offered_entry_q;
      flight_level[flight_tail]    <= offered_level_q;
      flight_children[flight_tail] <= {children_q[3], children_q[2], children_q[1], children_q[0]};
      flight_held[flight_tail]     <= offered_last_q ? 3'd0 : 3'd4;
    end
    if (arrive_valid) begin
      flight_held[arrive_index] <= flight_held[arrive_index] - arrive_release_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 4'd0;
      flight_head  <= 2'd0;
      flight_tail  <= 2'd0;
      flight_count <= 3'd0;
      complete     <= 1'b0;
      error_valid  <= 1'b0;
    end else begin
      complete     <= finish_end;
      flight_count <= flight_count + {2'd0, dequeue} - {2'd0, finish_end};
      if (dequeue) begin
        flight_valid[flight_tail] <= 1'b1;
        flight_tail               <= flight_tail + 2'd1;
      end
      if (finish_end) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head               <= flight_head + 2'd1;
      end
      if (error_taken) begin
        error_valid <= 1'b0;
      end
      if (finish_step && finish_last) begin
        error_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_step && finish_last) begin
      error_pointer <= child_pointer;
    end
  end

  // =====================================================================
  // Admission sequencer
  // =====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_state     <= ADMIT_IDLE;
      batch_active    <= 1'b0;
      wait_completion <= 1'b0;
      root_index      <= 3'd0;
      answered_q      <= 8'd0;
      accepted_q      <= 1'b0;
      offer_valid     <= 1'b0;
      decide_valid    <= 1'b0;
      commit_valid    <= 1'b0;
      traversal_done  <= 1'b0;
    end else begin
      offer_valid    <= 1'b0;
      decide_valid   <= 1'b0;
      commit_valid   <= 1'b0;
      traversal_done <= batch_active && !batch_closed && admit_state == ADMIT_IDLE && queue_valid == 16'd0
                     && flight_count == 3'd0 && !finish_busy && !error_valid && release_count_q == 4'd0;
      if (batch_closed) begin
        batch_active <= 1'b0;
      end
      if (finish_end) begin
        wait_completion <= 1'b0;
      end
      case (admit_state)
        ADMIT_IDLE: begin
          if (batch_start) begin
            batch_active    <= 1'b1;
            wait_completion <= 1'b0;
            root_index      <= 3'd0;
            admit_state     <= ADMIT_INIT;
          end else if (admit_fire) begin
            offer_valid <= 1'b1;
            answered_q  <= 8'd0;
            accepted_q  <= 1'b1;
            admit_state <= ADMIT_WAIT;
          end
        end
        ADMIT_INIT: begin
          root_index <= root_index + 3'd1;
          if (root_index == root_last) begin
            admit_state <= ADMIT_IDLE;
          end
        end
        ADMIT_WAIT: begin
          answered_q <= answered_q | answer_valid_q;
          if ((answer_valid_q & ~answer_accept_q) != 8'd0) begin
            accepted_q <= 1'b0;
          end
          if ((answered_q | answer_valid_q) == 8'hff) begin
            admit_state <= ADMIT_DECIDE;
          end
        end
        ADMIT_DECIDE: begin
          decide_valid   <= 1'b1;
          decide_commit  <= accepted_q;
          commit_valid   <= accepted_q;
          commit_pointer <= offered_pointer_q;
          if (!accepted_q && flight_count != 3'd0 && !finish_end) begin
            wait_completion <= 1'b1;
          end
          admit_state <= ADMIT_IDLE;
        end
        default: begin
          admit_state <= ADMIT_IDLE;
        end
      endcase
    end
  end

  // Offer fields
  always_ff @(posedge clk) begin
    if (admit_fire) begin
      offer_entry    <= test_entry_q;
      offer_children <= test_last_q ? 24'd0 : {quad_entry[3], quad_entry[2], quad_entry[1], quad_entry[0]};
      offer_last     <= test_last_q;
    end
    if (admit_state == ADMIT_DECIDE) begin
      decide_entry <= offered_entry_q;
    end
  end

  // Root groups of the batch
  logic [12:0] rays_rounded;

  assign rays_rounded = {1'b0, batch_rays} + 13'd511;

  always_ff @(posedge clk) begin
    if (batch_start) begin
      root_last <= rays_rounded[11:9] - 3'd1;
    end
  end

  // =====================================================================
  // Checks
  // =====================================================================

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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(admit_state == ADMIT_INIT && !free_map[take_entry])) else $error("level_sched: root entry taken twice");
      assert (!take_quad || (quad_mask & ~free_map) == 64'd0) else $error("level_sched: child entry taken while in use");
      assert (!take_quad || quad_entry[0] != quad_entry[1] && quad_entry[0] != quad_entry[2] && quad_entry[0] != quad_entry[3]
              && quad_entry[1] != quad_entry[2] && quad_entry[1] != quad_entry[3] && quad_entry[2] != quad_entry[3])
        else $error("level_sched: child entry taken twice");
      assert ((free_map & release_mask_q) == 64'd0 && (release_mask & release_mask_q) == 64'd0)
        else $error("level_sched: entry released twice");
      assert (!(take_quad && free_count + {3'd0, release_count_q} < 7'd4)) else $error("level_sched: pool entry count below zero");
      assert (free_count + {3'd0, release_count_q} <= POOL_SIZE) else $error("level_sched: pool entry count above 64");
      assert (flight_valid == 4'd0 || flight_count != 3'd0) else $error("level_sched: flight slots without a count");
      for (int p = 0; p < 8; p++) begin
        assert (!done_valid[p] || done_index[p] - flight_head < flight_count[1:0] || flight_count == 3'd4)
          else $error("level_sched: completion report without a visit");
      end
      assert (!(answer_valid_q != 8'd0 && admit_state != ADMIT_WAIT)) else $error("level_sched: answer without an offer");
      assert ((answered_q & answer_valid_q) == 8'd0 || admit_state != ADMIT_WAIT) else $error("level_sched: second answer to one offer");
      assert ((finish_release & arrive_release) == 64'd0 && (!cancel || offered_last_q || ((finish_release | arrive_release) & cancel_release) == 64'd0))
        else $error("level_sched: entry released twice in one cycle");
      assert (!(batch_closed && (free_count != POOL_SIZE || free_map != {64{1'b1}}))) else $error("level_sched: pool not empty at batch end");
      assert (!(batch_start && (admit_state != ADMIT_IDLE || finish_busy))) else $error("level_sched: batch start while busy");
      assert (!(dequeue && (!queue_valid[offered_level_q] || queue_head[offered_level_q] != offered_entry_q)))
        else $error("level_sched: committed visit not at the head of its queue");
      assert (!(admit_state == ADMIT_DECIDE) || (offered_onehot_q == (64'd1 << offered_entry_q)))
        else $error("level_sched: one-hot offered entry disagrees with its index");
      assert (!((admit_state == ADMIT_WAIT || admit_state == ADMIT_DECIDE) && pointer_write_valid_q && pointer_write_entry_q == offered_entry_q))
        else $error("level_sched: pointer row of the offered entry written during its offer");
      assert (!(admit_state == ADMIT_DECIDE) || offered_pointer_q == offered_pointer)
        else $error("level_sched: registered offered pointer differs from its row");
      assert (!finish_busy || finish_children == flight_children[flight_head])
        else $error("level_sched: copied child entries differ from the flight slot");
      assert (!enqueue || enqueue_tail == queue_tail[enqueue_level])
        else $error("level_sched: copied queue tail differs from the tail");
      assert (!(dequeue && !dequeue_single) || !free_map[dequeue_next])
        else $error("level_sched: new queue head is a free entry");
      assert (!(admit_state == ADMIT_IDLE && test_valid_q && test_free_q && flight_count == 3'd0 && !admit))
        else $error("level_sched: deepest visit refused with nothing in flight");
      assert ((queue_valid == 16'd0) == (pending_count == 7'd0) && pending_count <= POOL_SIZE)
        else $error("level_sched: pending count disagrees with the queues");
    end
  end

endmodule
