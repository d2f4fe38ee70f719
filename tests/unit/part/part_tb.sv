// =====================================================================
// part_tb.sv
// Smoke testbench of the partition with stand-in box tests
// =====================================================================

module part_tb;

  parameter int BOX_UNITS = 2;

  localparam int LAST_LEVEL = 3;

  // =====================================================================
  // Clock and design
  // =====================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          alarm = 1'b0;
  logic          load_valid = 1'b0;
  logic [7:0]    load_slot = '0;
  logic [251:0]  load_data = '0;
  logic          batch_start = 1'b0;
  logic          offer_valid = 1'b0;
  logic [5:0]    offer_entry = '0;
  logic [23:0]   offer_children = '0;
  logic          offer_last = 1'b0;
  logic          answer_valid;
  logic          answer_accept;
  logic          decide_valid = 1'b0;
  logic          decide_commit = 1'b0;
  logic [5:0]    decide_entry = '0;
  logic          node_valid = 1'b0;
  logic [447:0]  node_data = '0;
  logic          done_valid;
  logic [3:0]    done_mask;
  logic          leaf_valid;
  logic [31:0]   leaf_data;
  logic          leaf_credit = 1'b0;
  logic          leaf_empty;
  logic [3:0]    scan_out;

  always #0.5 clk = ~clk;

  rte_part #(
    .BOX_UNITS (BOX_UNITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .alarm          (alarm),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_data      (load_data),
    .batch_start    (batch_start),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (answer_valid),
    .answer_accept  (answer_accept),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (node_valid),
    .node_data      (node_data),
    .done_valid     (done_valid),
    .done_mask      (done_mask),
    .leaf_valid     (leaf_valid),
    .leaf_data      (leaf_data),
    .leaf_credit    (leaf_credit),
    .leaf_empty     (leaf_empty)
  );

  // =====================================================================
  // Reference model
  // =====================================================================

  typedef struct {
    int               entry;
    logic [3:0][5:0]  children;
    bit               last;
    int               level;
    logic [447:0]     node;
    logic [3:0]       mask;
  } visit_t;

  int            errors = 0;
  logic [7:0]    ray_key [256];
  logic [27:0]   ray_id [256];
  int            list_rays [64][$];
  int            entry_level [64];
  int            pool [$];
  int            ready [$];
  visit_t        in_flight [$];
  visit_t        node_pending [$];
  int            nodes_held = 0;
  int            visits_done = 0;
  int            expected_leaf [longint];
  int            received_leaf [longint];
  int            expected_records = 0;
  int            received_records = 0;
  int            alarm_enable = 0;
  int            node_hold_off = 0;
  int            node_waits = 0;
  int            alarm_stalls = 0;
  int            reserve_checks = 0;
  int            credit_stalls = 0;
  int            queue_stalls = 0;
  int            list_checks = 0;
  int            issues = 0;
  bit            bad_model = 0;
  bit            trace = 0;

  function automatic void fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endfunction

  function automatic logic [447:0] make_node(input logic [7:0] offset,
                                             input logic [3:0][7:0] low,
                                             input logic [3:0][7:0] high,
                                             input logic [3:0][1:0] types,
                                             input logic [3:0][31:0] pointers);
    logic [447:0] node;

    for (int word = 0; word < 14; word++) begin
      node[32 * word +: 32] = $urandom;
    end
    node[7:0] = offset;
    for (int child = 0; child < 4; child++) begin
      node[120 + 48 * child +: 8] = low[child];
      node[120 + 48 * child + 24 +: 8] = high[child];
      node[312 + 2 * child +: 2] = types[child];
      node[320 + 32 * child +: 32] = pointers[child];
    end
    return node;
  endfunction

  // Tests of every ray of the list against the node, as the stand-in does
  function automatic void apply_visit(ref visit_t visit);
    logic [7:0] offset;

    offset = visit.node[7:0];
    visit.mask = '0;
    foreach (list_rays[visit.entry][index]) begin
      int slot;
      logic [7:0] key;

      slot = list_rays[visit.entry][index];
      key = ray_key[slot] + offset;
      for (int child = 0; child < 4; child++) begin
        logic [1:0]  child_type;
        logic [7:0]  low;
        logic [7:0]  high;
        logic [31:0] pointer;

        child_type = visit.node[312 + 2 * child +: 2];
        low = visit.node[120 + 48 * child +: 8];
        high = visit.node[120 + 48 * child + 24 +: 8];
        pointer = visit.node[320 + 32 * child +: 32];
        if ((child_type == 2'd1 || child_type == 2'd2) && key >= low && key <= high) begin
          if (child_type == 2'd1) begin
            visit.mask[child] = 1'b1;
            if (!visit.last) begin
              list_rays[visit.children[child]].push_back(slot);
            end
          end else begin
            expected_leaf[{4'd0, ray_id[slot], pointer}]++;
            expected_records++;
          end
        end
      end
    end
    list_rays[visit.entry].delete();
  endfunction

  function automatic int take_entry();
    int entry;

    if (pool.size() == 0) begin
      $fatal(1, "bench pool of entries exhausted");
    end
    entry = pool.pop_front();
    return entry;
  endfunction

  function automatic logic [31:0] list_word(input logic [5:0] chunk, input logic [3:0] word);
    case (chunk[5:4])
      2'd0:    return dut.u_list_mgr.g_bank[0].u_ram.u_ram.mem[{chunk[3:0], word}];
      2'd1:    return dut.u_list_mgr.g_bank[1].u_ram.u_ram.mem[{chunk[3:0], word}];
      2'd2:    return dut.u_list_mgr.g_bank[2].u_ram.u_ram.mem[{chunk[3:0], word}];
      default: return dut.u_list_mgr.g_bank[3].u_ram.u_ram.mem[{chunk[3:0], word}];
    endcase
  endfunction

  // List in the SRAM: four slots a word, lowest slot in bits 7:0
  function automatic void check_list(input int entry);
    logic [5:0] chunk;
    int         count;

    chunk = dut.u_list_mgr.directory_chunk[entry];
    count = list_rays[entry].size();
    list_checks++;
    if (!dut.u_list_mgr.directory_valid[entry] || dut.u_list_mgr.directory_count[entry] != 7'(count)) begin
      fail($sformatf("entry %0d directory count %0d, expected %0d", entry,
                     dut.u_list_mgr.directory_count[entry], count));
    end
    for (int index = 0; index < count; index++) begin
      logic [31:0] word;

      word = list_word(chunk, 4'(index / 4));
      if (word[8 * (index % 4) +: 8] != 8'(list_rays[entry][index])) begin
        fail($sformatf("entry %0d slot %0d is %0d in chunk %0d, expected %0d", entry, index,
                       word[8 * (index % 4) +: 8], chunk, list_rays[entry][index]));
      end
    end
  endfunction

  // =====================================================================
  // Stimulus helpers
  // =====================================================================

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic do_reset();
    rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    tick(1);
  endtask

  task automatic load_rays(input int first, input int count, input int batch);
    for (int slot = first; slot < first + count; slot++) begin
      logic [251:0] data;

      ray_key[slot] = $urandom;
      ray_id[slot] = 28'(batch * 4096 + slot + 28'h0ab0000);
      for (int word = 0; word < 8; word++) begin
        data[32 * word +: 32] = $urandom;
      end
      data[7:0] = ray_key[slot];
      data[251:224] = ray_id[slot];
      load_valid = 1'b1;
      load_slot = 8'(slot);
      load_data = data;
      list_rays[slot >> 6].push_back(slot);
      tick(1);
      load_valid = 1'b0;
      if ($urandom % 3 == 0) begin
        tick(1 + $urandom % 3);
      end
    end
    batch_start = 1'b1;
    tick(1);
    batch_start = 1'b0;
    tick(3);
    for (int group = 0; group < 4; group++) begin
      entry_level[group] = 0;
      if (list_rays[group].size() != 0) begin
        if (dut.u_list_mgr.directory_chunk[group] != {2'(group), 4'd0}) begin
          fail($sformatf("root group %0d not in chunk 0 of bank %0d", group, group));
        end
        check_list(group);
        ready.push_back(group);
      end else begin
        pool.push_back(group);
      end
    end
  endtask

  task automatic send_offer(input int entry, input logic [3:0][5:0] children, input bit last,
                            output bit accept);
    offer_valid = 1'b1;
    offer_entry = 6'(entry);
    offer_children = children;
    offer_last = last;
    tick(1);
    offer_valid = 1'b0;
    while (!answer_valid) begin
      tick(1);
    end
    accept = answer_accept;
  endtask

  task automatic send_decision(input int entry, input bit commit);
    decide_valid = 1'b1;
    decide_commit = commit;
    decide_entry = 6'(entry);
    tick(1);
    decide_valid = 1'b0;
  endtask

  function automatic int free_chunks();
    return $countones(dut.u_list_mgr.free_map);
  endfunction

  // Reservation held for the entry, four distinct chunks out of the free map
  task automatic check_reservation(input int entry, input bit reserves, output logic [3:0][5:0] chunks);
    chunks = dut.u_list_mgr.held_chunk;
    if (!reserves) begin
      if (dut.u_list_mgr.held) fail($sformatf("offer of entry %0d reserved without rays", entry));
      return;
    end
    if (!dut.u_list_mgr.held || dut.u_list_mgr.held_entry != 6'(entry)) begin
      fail($sformatf("offer of entry %0d holds no reservation", entry));
    end
    for (int child = 0; child < 4; child++) begin
      if (dut.u_list_mgr.free_map[chunks[child]]) begin
        fail($sformatf("reserved chunk %0d of entry %0d still free", chunks[child], entry));
      end
      for (int other = 0; other < child; other++) begin
        if (chunks[child] == chunks[other]) fail("one chunk reserved twice");
      end
    end
  endtask

  // Offer, decide and queue one visit
  task automatic run_visit(input int entry, input int level, input logic [447:0] node,
                           input bit cancel_first, input bit offer_twice);
    visit_t visit;
    bit     accept;
    int     chunks_before;
    bit     reserves;
    int     rays;
    logic [3:0][5:0] held;
    logic [3:0][5:0] again;

    visit.entry = entry;
    visit.level = level;
    visit.last = (level == LAST_LEVEL);
    visit.node = node;
    visit.children = '0;
    if (!visit.last) begin
      for (int child = 0; child < 4; child++) begin
        visit.children[child] = 6'(take_entry());
      end
    end

    while (in_flight.size() >= 4) begin
      tick(1);
    end

    reserves = !visit.last && (list_rays[entry].size() != 0);
    rays = list_rays[entry].size();

    if (cancel_first) begin
      send_offer(entry, visit.children, visit.last, accept);
      if (!accept) fail($sformatf("offer of entry %0d refused before cancel", entry));
      check_reservation(entry, reserves, held);
      tick($urandom % 3);
      send_decision(entry, 1'b0);
      tick(2);
      if (dut.u_list_mgr.held) begin
        fail($sformatf("cancel of entry %0d kept its reservation", entry));
      end
      for (int child = 0; child < 4 && reserves; child++) begin
        if (!dut.u_list_mgr.free_map[held[child]]) begin
          fail($sformatf("cancel of entry %0d kept chunk %0d", entry, held[child]));
        end
      end
      reserve_checks++;
    end

    send_offer(entry, visit.children, visit.last, accept);
    if (!accept) fail($sformatf("offer of entry %0d refused", entry));
    check_reservation(entry, reserves, held);
    if (offer_twice) begin
      chunks_before = free_chunks();
      tick($urandom % 2);
      send_offer(entry, visit.children, visit.last, accept);
      if (!accept) fail($sformatf("repeated offer of entry %0d refused", entry));
      check_reservation(entry, reserves, again);
      if (reserves && again != held) begin
        fail($sformatf("repeated offer of entry %0d reserved again", entry));
      end
      if (free_chunks() < chunks_before) begin
        fail($sformatf("repeated offer of entry %0d took chunks", entry));
      end
      reserve_checks++;
    end

    tick($urandom % 2);
    send_decision(entry, 1'b1);
    apply_visit(visit);
    if (trace) begin
      $display("%0t visit entry %0d level %0d rays %0d mask %b types %b pointers %h", $time, entry, level,
               rays, visit.mask, visit.node[319:312], visit.node[447:320]);
    end
    if (bad_model) begin
      visit.mask = visit.mask ^ 4'b0001;
    end
    in_flight.push_back(visit);
    node_pending.push_back(visit);
  endtask

  function automatic logic [447:0] random_node(input int level);
    logic [3:0][7:0]  low;
    logic [3:0][7:0]  high;
    logic [3:0][1:0]  types;
    logic [3:0][31:0] pointers;

    for (int child = 0; child < 4; child++) begin
      low[child] = 8'($urandom % 192);
      high[child] = low[child] + 8'(64 + $urandom % 128);
      if (high[child] < low[child]) begin
        high[child] = 8'hff;
      end
      case ($urandom % 8)
        0, 1, 2, 3: types[child] = 2'd1;
        4, 5:       types[child] = 2'd2;
        6:          types[child] = 2'd0;
        default:    types[child] = 2'd3;
      endcase
      pointers[child] = $urandom;
      if ($urandom % 6 == 0) begin
        low[child] = 8'h00;
        high[child] = 8'hff;
      end
    end
    return make_node($urandom, low, high, types, pointers);
  endfunction

  task automatic wait_idle();
    while (in_flight.size() != 0 || node_pending.size() != 0) begin
      tick(1);
    end
  endtask

  // =====================================================================
  // Node sender, completion and leaf receiver
  // =====================================================================

  always @(negedge clk) begin
    node_valid = 1'b0;
    if (node_hold_off > 0) begin
      node_hold_off = node_hold_off - 1;
    end else if (node_pending.size() != 0 && nodes_held < 2 && ($urandom % 3 != 0)) begin
      visit_t visit;

      visit = node_pending.pop_front();
      node_valid = 1'b1;
      node_data = visit.node;
      nodes_held = nodes_held + 1;
      node_hold_off = $urandom % 12;
    end
  end

  always @(negedge clk) begin
    if (rst_n && done_valid) begin
      visit_t visit;

      if (in_flight.size() == 0) begin
        fail("done without a committed visit");
      end else begin
        visit = in_flight.pop_front();
        if (done_mask !== visit.mask) begin
          fail($sformatf("entry %0d done mask %b, expected %b", visit.entry, done_mask, visit.mask));
        end
        nodes_held = nodes_held - 1;
        visits_done++;
        pool.push_back(visit.entry);
        if (!visit.last) begin
          for (int child = 0; child < 4; child++) begin
            if (list_rays[visit.children[child]].size() != 0) begin
              check_list(visit.children[child]);
              entry_level[visit.children[child]] = visit.level + 1;
              ready.push_back(visit.children[child]);
            end else begin
              pool.push_back(visit.children[child]);
            end
          end
        end
      end
    end
  end

  int          beat = 0;
  logic [27:0] beat_ray_id;
  int          credit_due [$];
  int          cycle = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    leaf_credit = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      leaf_credit = 1'b1;
    end
    if (rst_n && leaf_valid) begin
      credit_due.push_back(cycle + 1 + $urandom % 5);
      if (beat == 0) begin
        if (leaf_data[31:28] != 4'd0) fail("leaf beat 0 upper bits set");
        beat_ray_id = leaf_data[27:0];
        beat = 1;
      end else begin
        longint key;

        key = {4'd0, beat_ray_id, leaf_data};
        received_leaf[key]++;
        received_records++;
        if (!expected_leaf.exists(key) || received_leaf[key] > expected_leaf[key]) begin
          fail($sformatf("unexpected leaf record ray %h leaf %h (expected %0d)", beat_ray_id, leaf_data,
                         expected_leaf.exists(key) ? expected_leaf[key] : 0));
        end
        beat = 0;
      end
    end
    if (rst_n && leaf_empty && (leaf_valid || beat != 0)) begin
      fail("leaf_empty high with a record in transit");
    end
  end

  // =====================================================================
  // Alarm and node timing monitors
  // =====================================================================

  always @(negedge clk) begin
    if (alarm_enable != 0) begin
      if ($urandom % 40 == 0) begin
        alarm = ~alarm;
      end
    end else begin
      alarm = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_ray_issue.alarm_q && dut.u_ray_issue.issue) begin
        fail("ray issued while the alarm register is high");
      end
      if (dut.u_ray_issue.alarm_q && dut.u_ray_issue.ray_valid && dut.u_ray_issue.ray_phase == 2'd0) begin
        alarm_stalls++;
      end
      if (dut.u_ray_issue.issue) begin
        issues++;
      end
      if (dut.u_ray_issue.ray_valid && dut.u_ray_issue.ray_phase == 2'd0 && !dut.u_ray_issue.alarm_q
          && dut.u_ray_issue.visit_has_node[dut.u_ray_issue.ray_visit] && !dut.u_ray_issue.credit_ok) begin
        bit queue_full;

        credit_stalls++;
        queue_full = 1'b0;
        for (int position = 0; position < 4; position++) begin
          if (int'(dut.u_ray_issue.queue_count[position]) + int'(dut.u_ray_issue.in_flight)
              > dut.u_ray_issue.QUEUE_DEPTH - 2) begin
            queue_full = 1'b1;
          end
        end
        if (queue_full) begin
          queue_stalls++;
        end
      end
      if (dut.u_ray_issue.node_waited) begin
        node_waits++;
        if (!dut.u_ray_issue.issue && !dut.u_ray_issue.alarm_q && dut.u_ray_issue.credit_ok) begin
          fail("first ray of a visit missed the cycle after its node");
        end
      end
    end
  end

  // =====================================================================
  // End checks
  // =====================================================================

  task automatic check_batch_end(input string name);
    for (int wait_cycles = 0; wait_cycles < 20000 && received_records < expected_records; wait_cycles++) begin
      tick(1);
    end
    tick(40);
    if (received_records != expected_records) begin
      fail($sformatf("%s: %0d leaf records received, %0d expected", name, received_records, expected_records));
    end
    foreach (expected_leaf[key]) begin
      if (!received_leaf.exists(key) || received_leaf[key] != expected_leaf[key]) begin
        fail($sformatf("%s: leaf record %h missing", name, key));
      end
    end
    if (dut.u_list_mgr.free_map !== '1) begin
      fail($sformatf("%s: free map %h at batch end", name, dut.u_list_mgr.free_map));
    end
    if (dut.u_list_mgr.directory_valid !== '0) begin
      fail($sformatf("%s: directory %h at batch end", name, dut.u_list_mgr.directory_valid));
    end
    if (!leaf_empty) begin
      fail($sformatf("%s: leaf_empty low at batch end", name));
    end
    $display("%s: %0d visits done, %0d leaf records, %0d errors so far", name, visits_done,
             received_records, errors);
    expected_leaf.delete();
    received_leaf.delete();
    expected_records = 0;
    received_records = 0;
  endtask

  function automatic void reset_pool();
    pool.delete();
    ready.delete();
    for (int entry = 4; entry < 64; entry++) begin
      pool.push_back(entry);
    end
  endfunction

  // =====================================================================
  // Tests
  // =====================================================================

  // Random traversal with cancels, repeated offers and the alarm
  task automatic test_traversal(input int batch, input int ray_count);
    reset_pool();
    load_rays(0, ray_count, batch);
    alarm_enable = 1;
    while (ready.size() != 0 || in_flight.size() != 0) begin
      if (ready.size() != 0) begin
        int entry;
        int choice;

        choice = $urandom % 10;
        entry = ready.pop_back();
        run_visit(entry, entry_level[entry], random_node(entry_level[entry]), choice == 0, choice == 1);
        if ($urandom % 5 == 0 && pool.size() > 8) begin
          run_visit(take_entry(), 1, random_node(1), 1'b0, 1'b0);
        end
      end else begin
        tick(1);
      end
    end
    wait_idle();
    alarm_enable = 0;
    check_batch_end($sformatf("traversal %0d", batch));
  endtask

  // Banks 1 to 3 full, so one visit takes all four chunks from bank 0
  task automatic test_one_bank(input int batch);
    int               live [$];
    logic [3:0][7:0]  low;
    logic [3:0][7:0]  high;
    logic [3:0][1:0]  types;
    logic [3:0][31:0] pointers;
    int               guard;

    reset_pool();
    load_rays(0, 64, batch);
    live = ready;
    ready.delete();
    guard = 0;

    while (dut.u_list_mgr.free_map[63:16] != '0) begin
      int entry;
      int bank_zero_lists;
      int pick;

      guard++;
      if (guard > 200) begin
        fail("banks 1 to 3 never filled");
        break;
      end

      pick = 0;
      bank_zero_lists = 0;
      foreach (live[index]) begin
        if (dut.u_list_mgr.directory_chunk[live[index]][5:4] == 2'd0) begin
          pick = index;
          bank_zero_lists++;
        end
      end
      entry = live[pick];
      live.delete(pick);

      for (int child = 0; child < 4; child++) begin
        low[child] = 8'h00;
        high[child] = 8'hff;
        pointers[child] = $urandom;
        types[child] = (|dut.u_list_mgr.free_map[16 * child +: 16]) ? 2'd1 : 2'd0;
      end
      if (bank_zero_lists > 1) begin
        types[0] = 2'd0;
      end

      run_visit(entry, 1, make_node(8'd0, low, high, types, pointers), 1'b0, 1'b0);
      wait_idle();
      live = {live, ready};
      ready.delete();
    end

    // Target visit
    begin
      int entry;
      bit accept;

      entry = live.pop_front();
      for (int child = 0; child < 4; child++) begin
        types[child] = 2'd1;
      end
      run_visit(entry, 1, make_node(8'd0, low, high, types, pointers), 1'b0, 1'b0);
      tick(2);
      for (int child = 0; child < 4; child++) begin
        if (dut.u_list_mgr.directory_chunk[in_flight[0].children[child]][5:4] != 2'd0) begin
          fail($sformatf("child %0d chunk outside bank 0 with banks 1 to 3 full", child));
        end
      end
      wait_idle();
      live = {live, ready};
      ready.delete();
      $display("one bank: %0d lists live, %0d chunks free", live.size(), free_chunks());
    end

    // Every list to leaves, which checks its contents
    foreach (live[index]) begin
      types = {2'd0, 2'd0, 2'd0, 2'd2};
      pointers[0] = 32'(index) | 32'h5a000000;
      run_visit(live[index], LAST_LEVEL, make_node(8'd0, low, high, types, pointers), 1'b0, 1'b0);
    end
    wait_idle();
    check_batch_end("one bank");
  endtask

  // Issue rate with four appends a ray, then four lists to leaves
  task automatic test_rate(input int batch);
    logic [3:0][7:0]  low;
    logic [3:0][7:0]  high;
    logic [3:0][1:0]  types;
    logic [3:0][31:0] pointers;
    int               start;
    int               elapsed;
    int               lists [$];

    reset_pool();
    load_rays(0, 64, batch);
    for (int child = 0; child < 4; child++) begin
      low[child] = 8'h00;
      high[child] = 8'hff;
      types[child] = 2'd1;
      pointers[child] = $urandom;
    end
    start = cycle;
    run_visit(ready.pop_front(), 0, make_node(8'd0, low, high, types, pointers), 1'b0, 1'b0);
    wait_idle();
    elapsed = cycle - start;
    $display("rate: 64 rays with four appends each in %0d cycles", elapsed);
    if (elapsed > 64 * (4 / BOX_UNITS) + 40) begin
      fail($sformatf("64 rays took %0d cycles", elapsed));
    end

    lists = ready;
    ready.delete();
    foreach (lists[index]) begin
      types = {2'd0, 2'd1, 2'd2, 2'd2};
      low[2] = 8'hff;
      high[2] = 8'h00;
      pointers[0] = 32'h77000000 | 32'(index);
      pointers[1] = 32'h66000000 | 32'(index);
      run_visit(lists[index], LAST_LEVEL, make_node(8'd0, low, high, types, pointers), 1'b0, 1'b0);
    end
    wait_idle();
    check_batch_end("rate");
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      trace = 1;
    end
    if ($test$plusargs("bad_model")) begin
      bad_model = 1;
    end
    reset_pool();
    do_reset();

    test_traversal(1, 256);
    test_traversal(2, 200);
    test_one_bank(3);
    test_rate(6);

    // Reset in mid-traffic, then a new batch
    reset_pool();
    load_rays(0, 128, 4);
    run_visit(ready.pop_front(), 0, random_node(0), 1'b0, 1'b0);
    tick(30);
    rst_n = 1'b0;
    in_flight.delete();
    node_pending.delete();
    nodes_held = 0;
    for (int entry = 0; entry < 64; entry++) begin
      list_rays[entry].delete();
    end
    expected_leaf.delete();
    received_leaf.delete();
    expected_records = 0;
    received_records = 0;
    credit_due.delete();
    beat = 0;
    tick(8);
    rst_n = 1'b1;
    test_traversal(5, 256);

    $display("rays issued %0d, alarm stall cycles %0d, credit stall cycles %0d (write queue %0d), node waits %0d",
             issues, alarm_stalls, credit_stalls, queue_stalls, node_waits);
    $display("offer checks %0d, list content checks %0d", reserve_checks, list_checks);
    if (errors == 0) begin
      $display("PASS part_tb BOX_UNITS=%0d", BOX_UNITS);
      $finish;
    end else begin
      $fatal(1, "FAIL part_tb BOX_UNITS=%0d: %0d errors", BOX_UNITS, errors);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL part_tb: timeout");
  end

endmodule
