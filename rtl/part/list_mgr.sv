// =====================================================================
// list_mgr.sv
// List directory, chunk allocation, appends and bank ports
// =====================================================================

module list_mgr #(
  parameter int QUEUE_DEPTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             offer_lookup,
  input  logic [5:0]       offer_entry,
  output logic             offer_has_rays,
  output logic [5:0]       offer_chunk,
  output logic             reservation_held,
  output logic             reservation_match,
  output logic             allocation_grant,
  input  logic             reserve,
  input  logic             retag,

  input  logic [5:0]       decide_entry,
  output logic             decide_match,
  output logic [3:0][5:0]  reservation_chunk,
  input  logic             install,
  input  logic [3:0][5:0]  install_entry,
  input  logic             release_chunks,

  input  logic             free_valid,
  input  logic             free_own,
  input  logic [5:0]       free_entry,
  input  logic [5:0]       free_chunk,
  input  logic [3:0]       free_child,
  input  logic [3:0][5:0]  free_child_entry,
  input  logic [3:0][5:0]  free_child_chunk,

  input  logic             drop_valid,
  input  logic [3:0]       drop_child,
  input  logic [3:0][5:0]  drop_child_entry,
  input  logic [3:0][5:0]  drop_child_chunk,

  input  logic             root_append,
  input  logic [7:0]       root_slot,
  input  logic             root_flush,

  input  logic [3:0]       append,
  input  logic [7:0]       append_slot,
  input  logic             append_flush,
  input  logic [3:0][5:0]  append_chunk,
  input  logic [3:0][5:0]  append_entry,

  input  logic [5:0]       lookup_entry,
  output logic [5:0]       lookup_chunk,
  output logic [6:0]       lookup_count,
  input  logic             read_request,
  input  logic [9:0]       read_address,
  output logic             read_grant,
  output logic             read_data_valid,
  output logic [31:0]      read_data,

  output logic [3:0][3:0]  queue_count,
  output logic [3:0][3:0]  queue_count_next,
  output logic [3:0]       queue_pop
);

  // =====================================================================
  // Directory and free map
  // =====================================================================

  logic [63:0]           directory_valid;
  logic [63:0][5:0]      directory_chunk;
  logic [63:0][6:0]      directory_count;
  logic [63:0]           free_map;
  logic                  held;
  logic [5:0]            held_entry;
  logic [3:0][5:0]       held_chunk;
  logic                  grant;
  logic [3:0][5:0]       grant_chunk;
  logic [63:0]           grant_taken;

  logic [5:0] lookup_select;

  // One lookup port, shared by offers and the list reader
  // The offer takes it in the cycle after the offer pins, and the reader
  // waits for that cycle.
  assign lookup_select = offer_lookup ? offer_entry : lookup_entry;
  assign lookup_chunk = directory_chunk[lookup_select];
  assign lookup_count = directory_valid[lookup_select] ? directory_count[lookup_select] : 7'd0;
  assign offer_has_rays = (lookup_count != 7'd0);
  assign offer_chunk = lookup_chunk;

  assign reservation_held = held;
  assign reservation_match = held && (held_entry == offer_entry);
  assign decide_match = held && (held_entry == decide_entry);
  assign reservation_chunk = held_chunk;
  assign allocation_grant = grant;

  chunk_allocator u_allocator (
    .free_map (free_map),
    .grant    (grant),
    .chunk    (grant_chunk),
    .taken    (grant_taken)
  );

  // =====================================================================
  // Append positions
  // =====================================================================

  logic [3:0][31:0]      position_word;
  logic [3:0][6:0]       position_count;
  logic [3:0]            position_append;
  logic [7:0]            position_slot;
  logic                  position_flush;
  logic [3:0][5:0]       position_chunk;
  logic [3:0][31:0]      position_word_next;
  logic [3:0][6:0]       position_count_next;
  logic [3:0]            push;
  logic [3:0][9:0]       push_address;
  logic [3:0][31:0]      push_data;

  // Root loads and survivors share the four positions
  // Loading and traversal never overlap, so position g holds root group g
  // while rays load and child c of the routed visit during traversal.
  always_comb begin
    if (root_append || root_flush) begin
      position_append = 4'(root_append) << root_slot[7:6];
      position_slot = root_slot;
      position_flush = root_flush;
      for (int position = 0; position < 4; position++) begin
        position_chunk[position] = {2'(position), 4'd0};
      end
    end else begin
      position_append = append;
      position_slot = append_slot;
      position_flush = append_flush;
      position_chunk = append_chunk;
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [1:0] fill;
    logic [6:0] last_slot;

    assign fill = position_count[position][1:0];

    always_comb begin
      position_word_next[position] = position_word[position];
      position_count_next[position] = position_count[position];
      if (position_append[position]) begin
        if (fill == 2'd0) begin
          position_word_next[position] = '0;
        end

        // Slot lane by constant select
        // Yosys turns a variable select on the left into a shift by a
        // negative amount, which Verilator reads as no shift when it runs
        // the netlist, so each lane is written under its own compare.
        for (int lane = 0; lane < 4; lane++) begin
          if (fill == 2'(lane)) begin
            position_word_next[position][8 * lane +: 8] = position_slot;
          end
        end

        position_count_next[position] = position_count[position] + 7'd1;
      end
    end

    // Full word, or the partial word at a flush
    assign last_slot = position_count_next[position] - 7'd1;
    assign push[position] = (position_append[position] && (fill == 2'd3))
                          || (position_flush && (position_count_next[position][1:0] != 2'd0));
    assign push_address[position] = {position_chunk[position], last_slot[5:2]};
    assign push_data[position] = position_word_next[position];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position_count[position] <= '0;
      end else if (position_flush) begin
        position_count[position] <= '0;
      end else begin
        position_count[position] <= position_count_next[position];
      end
    end

    always_ff @(posedge clk) begin
      position_word[position] <= position_word_next[position];
    end
  end

  // =====================================================================
  // Directory, free map and reservation updates
  // =====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      directory_valid <= '0;
      free_map <= '1;
      held <= 1'b0;
    end else begin

      // Completion
      if (free_valid) begin
        if (free_own) begin
          directory_valid[free_entry] <= 1'b0;
          free_map[free_chunk] <= 1'b1;
        end
        for (int child = 0; child < 4; child++) begin
          if (free_child[child]) begin
            directory_valid[free_child_entry[child]] <= 1'b0;
            free_map[free_child_chunk[child]] <= 1'b1;
          end
        end
      end

      // Leaf and empty children at node arrival
      if (drop_valid) begin
        for (int child = 0; child < 4; child++) begin
          if (drop_child[child]) begin
            directory_valid[drop_child_entry[child]] <= 1'b0;
            free_map[drop_child_chunk[child]] <= 1'b1;
          end
        end
      end

      // Cancel
      if (release_chunks) begin
        held <= 1'b0;
        for (int child = 0; child < 4; child++) begin
          free_map[held_chunk[child]] <= 1'b1;
        end
      end

      // Commit
      if (install) begin
        held <= 1'b0;
        for (int child = 0; child < 4; child++) begin
          directory_valid[install_entry[child]] <= 1'b1;
        end
      end

      // Offer
      if (reserve) begin
        held <= 1'b1;
        for (int chunk_index = 0; chunk_index < 64; chunk_index++) begin
          if (grant_taken[chunk_index]) begin
            free_map[chunk_index] <= 1'b0;
          end
        end
      end

      // Root lists at batch start
      if (root_flush) begin
        for (int group = 0; group < 4; group++) begin
          if (position_count_next[group] != 7'd0) begin
            directory_valid[group] <= 1'b1;
            free_map[{2'(group), 4'd0}] <= 1'b0;
          end
        end
      end
    end
  end

  // Chunks and counts
  always_ff @(posedge clk) begin
    if (reserve) begin
      held_entry <= offer_entry;
      held_chunk <= grant_chunk;
    end
    if (retag) begin
      held_entry <= offer_entry;
    end

    // Counts of child lists are written at the flush that ends their visit
    if (install) begin
      for (int child = 0; child < 4; child++) begin
        directory_chunk[install_entry[child]] <= held_chunk[child];
      end
    end

    if (append_flush && !root_flush) begin
      for (int child = 0; child < 4; child++) begin
        directory_count[append_entry[child]] <= position_count_next[child];
      end
    end

    if (root_flush) begin
      for (int group = 0; group < 4; group++) begin
        directory_chunk[group] <= {2'(group), 4'd0};
        directory_count[group] <= position_count_next[group];
      end
    end
  end

  // =====================================================================
  // Write queue and banks
  // =====================================================================

  logic              queue_busy;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_write_address;
  logic [3:0][31:0]  bank_write_data;
  logic [3:0][31:0]  bank_read_data;
  logic [1:0]        read_bank;

  list_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_address  (push_address),
    .push_data     (push_data),
    .bank_write    (bank_write),
    .bank_address  (bank_write_address),
    .bank_data     (bank_write_data),
    .pop           (queue_pop),
    .count         (queue_count),
    .count_next    (queue_count_next)
  );

  // List reads wait for every queued word
  // A list is read only after the visit that filled it has completed, so
  // only the root lists right after batch start can meet a queued word.
  // Waiting for empty queues costs little and needs no address compare.
  assign queue_busy = (queue_count != '0);
  assign read_grant = read_request && !queue_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_read;

    assign bank_read = read_grant && (read_address[9:8] == 2'(bank));

    list_ram u_ram (
      .clk        (clk),
      .enable     (bank_write[bank] || bank_read),
      .write      (bank_write[bank]),
      .address    (bank_write[bank] ? bank_write_address[bank] : read_address[7:0]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank <= read_address[9:8];
    end
  end

  assign read_data = bank_read_data[read_bank];

  // =====================================================================
  // Checks
  // =====================================================================

  logic [3:0] bank_has_free;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_free
    assign bank_has_free[bank] = |free_map[16 * bank +: 16];
  end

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
  logic       map_changed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 2'd0 : reset_run + 2'(reset_run != 2'd3);
    if (!rst_n && reset_run == 2'd2) begin
      checks_armed <= 1'b1;
    end
    map_changed <= free_valid || drop_valid || release_chunks || install || reserve || root_flush;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && reserve) begin
      assert (grant && !held)
        else $error("chunk reservation without a grant or over a held one");
      assert ((grant_chunk[0] != grant_chunk[1]) && (grant_chunk[0] != grant_chunk[2])
           && (grant_chunk[0] != grant_chunk[3]) && (grant_chunk[1] != grant_chunk[2])
           && (grant_chunk[1] != grant_chunk[3]) && (grant_chunk[2] != grant_chunk[3]))
        else $error("chunk allocation gave one chunk twice");
      for (int child = 0; child < 4; child++) begin
        assert (free_map[grant_chunk[child]])
          else $error("chunk %0d allocated while in use", grant_chunk[child]);
        assert (!bank_has_free[child] || ((grant_chunk[child] >> 4) == 6'(child)))
          else $error("child %0d left its own bank with a chunk free there", child);
      end
    end
    if (checks_armed && rst_n) begin
      assert (grant == ($countones(free_map) >= 4))
        else $error("chunk allocator grant disagrees with the free map");
    end
    if (checks_armed && rst_n && root_flush) begin
      for (int group = 0; group < 4; group++) begin
        assert ((position_count_next[group] == 7'd0) || free_map[{2'(group), 4'd0}])
          else $error("root chunk of group %0d already in use", group);
      end
    end
    if (checks_armed && rst_n) begin
      assert (!(root_append && (|append)))
        else $error("root load and survivor append in one cycle");
    end

    // Every chunk is free, held by a reservation, or the chunk of exactly
    // one valid list, and each release takes a list and a chunk in use.
    if (checks_armed && rst_n && map_changed) begin
      assert ($countones(~free_map) == $countones(directory_valid) + (held ? 4 : 0))
        else $error("%0d chunks in use for %0d lists and %0d held", $countones(~free_map),
                    $countones(directory_valid), held ? 4 : 0);
    end
    if (checks_armed && rst_n && free_valid) begin
      assert (!free_own || (directory_valid[free_entry] && !free_map[free_chunk]))
        else $error("list %0d or its chunk %0d freed twice", free_entry, free_chunk);
      for (int child = 0; child < 4; child++) begin
        assert (!free_child[child] || (directory_valid[free_child_entry[child]] && !free_map[free_child_chunk[child]]))
          else $error("child list %0d or its chunk %0d freed twice", free_child_entry[child], free_child_chunk[child]);
      end
    end
    if (checks_armed && rst_n && drop_valid) begin
      for (int child = 0; child < 4; child++) begin
        assert (!drop_child[child] || (directory_valid[drop_child_entry[child]] && !free_map[drop_child_chunk[child]]))
          else $error("child list %0d or its chunk %0d freed twice at node arrival", drop_child_entry[child],
                      drop_child_chunk[child]);
      end
    end

    // Every list and chunk of the last batch has returned
    if (checks_armed && rst_n && root_flush) begin
      assert ((directory_valid == '0) && (free_map == '1) && !held)
        else $error("lists or chunks of the previous batch still in use at batch start");
    end
  end

endmodule
