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
  output logic         error_valid,
  output logic [31:0]  error_pointer,
  input  logic         error_taken
);

  localparam logic [3:0] LEVEL_LAST = 4'd15;
  localparam logic [4:0] LEVEL_NONE = 5'd16;
  localparam logic [6:0] POOL_SIZE  = 7'd64;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_INIT,
    STATE_PICK,
    STATE_LOOK,
    STATE_RESERVE,
    STATE_ADMIT,
    STATE_ALLOCATE,
    STATE_OFFER,
    STATE_WAIT,
    STATE_DECIDE,
    STATE_COMPLETE,
    STATE_FINISH
  } state_t;

  state_t state;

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
  logic [5:0]  first_free_q;
  logic [5:0]  last_free_q;

  // Visits in flight, in commit order
  logic [5:0]  flight_entry [4];
  logic [3:0]  flight_level [4];
  logic [23:0] flight_children [4];
  logic [1:0]  flight_head;
  logic [1:0]  flight_tail;
  logic [2:0]  flight_count;

  // Completion reports
  logic [1:0]  done_index [8];
  logic [7:0]  done_got [4];
  logic [3:0]  done_hits [4];

  // Scheduling registers
  logic        batch_active;
  logic        wait_completion;
  logic [2:0]  root_index;
  logic [2:0]  root_last;
  logic [3:0]  deepest_q;
  logic [3:0]  shallowest_q;
  logic [5:0]  candidate_q;
  logic [4:0]  other_min_q;
  logic [4:0]  flight_min_q;
  logic [4:0]  own_child_q;
  logic [6:0]  reserve_q;
  logic        last_level_q;
  logic [5:0]  children_q [4];
  logic        allocate_second;
  logic        allocate_wait;
  logic [7:0]  answered_q;
  logic        accepted_q;
  logic [1:0]  child_index;

  // Level search
  logic [3:0] deepest;
  logic [3:0] shallowest;

  always_comb begin
    deepest    = 4'd0;
    shallowest = 4'd15;
    for (int level = 0; level < 16; level++) begin
      if (queue_valid[level]) begin
        deepest = level[3:0];
      end
    end
    for (int level = 15; level >= 0; level--) begin
      if (queue_valid[level]) begin
        shallowest = level[3:0];
      end
    end
  end

  // Free entry search from both ends, so that two entries are taken at once
  logic [5:0] first_free;
  logic [5:0] last_free;

  always_comb begin
    first_free = 6'd0;
    last_free  = 6'd0;
    for (int entry = 63; entry >= 0; entry--) begin
      if (free_map[entry]) begin
        first_free = entry[5:0];
      end
    end
    for (int entry = 0; entry < 64; entry++) begin
      if (free_map[entry]) begin
        last_free = entry[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_free_q <= first_free;
    last_free_q  <= last_free;
  end

  // Child levels in flight
  logic [4:0] flight_min;
  logic [1:0] flight_offset [4];

  always_comb begin
    flight_min = LEVEL_NONE;
    for (int slot = 0; slot < 4; slot++) begin
      flight_offset[slot] = slot[1:0] - flight_head;
      if ({1'b0, flight_offset[slot]} < flight_count && flight_level[slot] != LEVEL_LAST) begin
        if ({1'b0, flight_level[slot]} + 5'd1 < flight_min) begin
          flight_min = {1'b0, flight_level[slot]} + 5'd1;
        end
      end
    end
  end

  // Reserve of the depth-first descent
  logic [4:0] level_min;
  logic [6:0] reserve;

  always_comb begin
    level_min = other_min_q;
    if (flight_min_q < level_min) begin
      level_min = flight_min_q;
    end
    if (own_child_q < level_min) begin
      level_min = own_child_q;
    end
    reserve = 7'd0;
    if (level_min < 5'd15) begin
      reserve = 7'd46 - {1'b0, level_min, 1'b0} - {2'd0, level_min};
    end
  end

  // Admission test
  logic [6:0] need;
  logic [7:0] need_reserved;
  logic       admit;

  assign need          = last_level_q ? 7'd0 : 7'd4;
  assign need_reserved = {1'b0, need} + {1'b0, reserve_q};
  assign admit         = free_count >= need && (flight_count == 3'd0 || {1'b0, free_count} >= need_reserved);

  // Completion of the oldest visit
  logic        head_ready;
  logic [3:0]  head_level;
  logic [5:0]  head_child;
  logic        head_hit;
  logic [31:0] head_pointer;
  logic        child_step;

  assign head_ready   = flight_count != 3'd0 && done_got[flight_head] == 8'hff;
  assign head_level   = flight_level[flight_head];
  assign head_child   = flight_children[flight_head][6*child_index +: 6];
  assign head_hit     = done_hits[flight_head][child_index] && head_child_types[2*child_index +: 2] == 2'd1;
  assign head_pointer = head_child_pointers[32*child_index +: 32];
  // A depth error waits for the record queue before the next child.
  assign child_step   = !(head_level == LEVEL_LAST && head_hit && error_valid && !error_taken);

  // Queue and free map requests
  logic        enqueue;
  logic [5:0]  enqueue_entry;
  logic [3:0]  enqueue_level;
  logic [31:0] enqueue_pointer;
  logic        dequeue;
  logic        take;
  logic [5:0]  take_entry;
  logic        take_pair;
  logic [63:0] release_mask;
  logic [2:0]  release_count;

  always_comb begin
    enqueue         = 1'b0;
    enqueue_entry   = {3'd0, root_index};
    enqueue_level   = 4'd0;
    enqueue_pointer = root_pointer;
    dequeue         = 1'b0;
    take            = 1'b0;
    take_entry      = first_free_q;
    take_pair       = 1'b0;
    release_mask    = 64'd0;
    release_count   = 3'd0;
    case (state)
      STATE_INIT: begin
        enqueue    = 1'b1;
        take       = 1'b1;
        take_entry = {3'd0, root_index};
      end
      STATE_ALLOCATE: begin
        take      = !allocate_wait;
        take_pair = !allocate_wait;
      end
      STATE_DECIDE: begin
        if (accepted_q) begin
          dequeue = 1'b1;
        end else if (!last_level_q) begin
          for (int c = 0; c < 4; c++) begin
            release_mask[children_q[c]] = 1'b1;
          end
          release_count = 3'd4;
        end
      end
      STATE_COMPLETE: begin
        if (head_level != LEVEL_LAST) begin
          if (head_hit) begin
            enqueue         = 1'b1;
            enqueue_entry   = head_child;
            enqueue_level   = head_level + 4'd1;
            enqueue_pointer = head_pointer;
          end else begin
            release_mask[head_child] = 1'b1;
            release_count            = 3'd1;
          end
        end
      end
      STATE_FINISH: begin
        release_mask[flight_entry[flight_head]] = 1'b1;
        release_count                           = 3'd1;
      end
      default: begin
      end
    endcase
  end

  // Level queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 16'd0;
    end else begin
      if (enqueue) begin
        queue_valid[enqueue_level] <= 1'b1;
      end
      if (dequeue && queue_head[deepest_q] == queue_tail[deepest_q]) begin
        queue_valid[deepest_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_tail[enqueue_level] <= enqueue_entry;
      if (queue_valid[enqueue_level]) begin
        next_table[queue_tail[enqueue_level]] <= enqueue_entry;
      end else begin
        queue_head[enqueue_level] <= enqueue_entry;
      end
    end
    if (dequeue) begin
      queue_head[deepest_q] <= next_table[candidate_q];
    end
  end

  // Pointer rows, one clock gate each
  logic [63:0] pointer_write;
  logic [63:0] pointer_clock;

  always_comb begin
    pointer_write = 64'd0;
    pointer_write[enqueue_entry] = enqueue;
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
      row <= enqueue_pointer;
    end

    assign pointer_table[entry] = row;
  end

  // Free map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map   <= {64{1'b1}};
      free_count <= POOL_SIZE;
    end else begin
      free_map   <= free_map | release_mask;
      free_count <= free_count + {4'd0, release_count} - {6'd0, take} - {6'd0, take_pair};
      if (take) begin
        free_map[take_entry] <= 1'b0;
      end
      if (take_pair) begin
        free_map[last_free_q] <= 1'b0;
      end
    end
  end

  // Completion collection
  logic [7:0] done_got_next [4];
  logic [3:0] done_hits_next [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      done_got_next[slot]  = done_got[slot];
      done_hits_next[slot] = done_hits[slot];
      if (state == STATE_FINISH && flight_head == slot[1:0]) begin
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

  // Visits in flight
  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE && accepted_q) begin
      flight_entry[flight_tail]    <= candidate_q;
      flight_level[flight_tail]    <= deepest_q;
      flight_children[flight_tail] <= {children_q[3], children_q[2], children_q[1], children_q[0]};
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      batch_active    <= 1'b0;
      wait_completion <= 1'b0;
      root_index      <= 3'd0;
      flight_head     <= 2'd0;
      flight_tail     <= 2'd0;
      flight_count    <= 3'd0;
      allocate_second <= 1'b0;
      allocate_wait   <= 1'b0;
      child_index     <= 2'd0;
      answered_q      <= 8'd0;
      accepted_q      <= 1'b0;
      offer_valid     <= 1'b0;
      decide_valid    <= 1'b0;
      commit_valid    <= 1'b0;
      complete        <= 1'b0;
      error_valid     <= 1'b0;
      traversal_done  <= 1'b0;
    end else begin
      offer_valid    <= 1'b0;
      decide_valid   <= 1'b0;
      commit_valid   <= 1'b0;
      complete       <= 1'b0;
      traversal_done <= batch_active && !batch_closed && state == STATE_IDLE && queue_valid == 16'd0 && flight_count == 3'd0 && !error_valid;
      if (error_taken) begin
        error_valid <= 1'b0;
      end
      if (batch_closed) begin
        batch_active <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (batch_start) begin
            batch_active    <= 1'b1;
            wait_completion <= 1'b0;
            root_index      <= 3'd0;
            state           <= STATE_INIT;
          end else if (head_ready) begin
            child_index <= 2'd0;
            state       <= STATE_COMPLETE;
          end else if (batch_active && queue_valid != 16'd0 && flight_count < max_visits && !wait_completion) begin
            state <= STATE_PICK;
          end
        end
        STATE_INIT: begin
          root_index <= root_index + 3'd1;
          if (root_index == root_last) begin
            state <= STATE_IDLE;
          end
        end
        STATE_PICK: begin
          deepest_q    <= deepest;
          shallowest_q <= shallowest;
          state        <= STATE_LOOK;
        end
        STATE_LOOK: begin
          candidate_q  <= queue_head[deepest_q];
          last_level_q <= deepest_q == LEVEL_LAST;
          flight_min_q <= flight_min;
          own_child_q  <= deepest_q == LEVEL_LAST ? LEVEL_NONE : {1'b0, deepest_q} + 5'd1;
          if (shallowest_q != deepest_q) begin
            other_min_q <= {1'b0, shallowest_q};
          end else if (queue_head[deepest_q] != queue_tail[deepest_q]) begin
            other_min_q <= {1'b0, deepest_q};
          end else begin
            other_min_q <= LEVEL_NONE;
          end
          state <= STATE_RESERVE;
        end
        STATE_RESERVE: begin
          reserve_q <= reserve;
          state     <= STATE_ADMIT;
        end
        STATE_ADMIT: begin
          allocate_second <= 1'b0;
          allocate_wait   <= 1'b0;
          if (!admit) begin
            wait_completion <= 1'b1;
            state           <= STATE_IDLE;
          end else if (last_level_q) begin
            state <= STATE_OFFER;
          end else begin
            state <= STATE_ALLOCATE;
          end
        end
        STATE_ALLOCATE: begin
          allocate_wait <= !allocate_wait;
          if (!allocate_wait) begin
            children_q[{allocate_second, 1'b0}] <= first_free_q;
            children_q[{allocate_second, 1'b1}] <= last_free_q;
            allocate_second                     <= 1'b1;
            if (allocate_second) begin
              state <= STATE_OFFER;
            end
          end
        end
        STATE_OFFER: begin
          offer_valid    <= 1'b1;
          offer_entry    <= candidate_q;
          offer_children <= last_level_q ? 24'd0 : {children_q[3], children_q[2], children_q[1], children_q[0]};
          offer_last     <= last_level_q;
          answered_q     <= 8'd0;
          accepted_q     <= 1'b1;
          state          <= STATE_WAIT;
        end
        STATE_WAIT: begin
          answered_q <= answered_q | answer_valid_q;
          if ((answer_valid_q & ~answer_accept_q) != 8'd0) begin
            accepted_q <= 1'b0;
          end
          if ((answered_q | answer_valid_q) == 8'hff) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          decide_valid   <= 1'b1;
          decide_commit  <= accepted_q;
          decide_entry   <= candidate_q;
          commit_valid   <= accepted_q;
          commit_pointer <= pointer_table[candidate_q];
          if (accepted_q) begin
            flight_tail  <= flight_tail + 2'd1;
            flight_count <= flight_count + 3'd1;
          end else if (flight_count != 3'd0) begin
            wait_completion <= 1'b1;
          end
          state <= STATE_IDLE;
        end
        STATE_COMPLETE: begin
          if (child_step) begin
            child_index <= child_index + 2'd1;
            if (head_level == LEVEL_LAST && head_hit) begin
              error_valid   <= 1'b1;
              error_pointer <= head_pointer;
            end
            if (child_index == 2'd3) begin
              state <= STATE_FINISH;
            end
          end
        end
        STATE_FINISH: begin
          complete        <= 1'b1;
          flight_head     <= flight_head + 2'd1;
          flight_count    <= flight_count - 3'd1;
          wait_completion <= 1'b0;
          state           <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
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

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !free_map[take_entry])) else $error("level_sched: entry taken twice");
      assert (!(take_pair && (!free_map[last_free_q] || last_free_q == take_entry))) else $error("level_sched: entry pair taken twice");
      assert ((free_map & release_mask) == 64'd0) else $error("level_sched: entry released twice");
      assert (free_count >= {6'd0, take} + {6'd0, take_pair}) else $error("level_sched: pool entry count below zero");
      assert (free_count + {4'd0, release_count} <= POOL_SIZE) else $error("level_sched: pool entry count above 64");
      for (int p = 0; p < 8; p++) begin
        assert (!done_valid[p] || done_index[p] - flight_head < flight_count[1:0] || flight_count == 3'd4) else $error("level_sched: completion report without a visit");
      end
      assert (!(answer_valid_q != 8'd0 && state != STATE_WAIT)) else $error("level_sched: answer without an offer");
      assert ((answered_q & answer_valid_q) == 8'd0 || state != STATE_WAIT) else $error("level_sched: second answer to one offer");
      assert (!(batch_closed && free_count != POOL_SIZE)) else $error("level_sched: pool not empty at batch end");
      assert (!(batch_start && state != STATE_IDLE)) else $error("level_sched: batch start while busy");
      assert (!(state == STATE_ADMIT && !admit && flight_count == 3'd0)) else $error("level_sched: deepest visit refused with nothing in flight");
    end
  end

endmodule
