// =====================================================================
// ray_issue.sv
// Ray loads, list and ray reads, issue to box setup
// =====================================================================

module ray_issue #(
  parameter int BOX_UNITS   = 2,
  parameter int SIDE_W      = 42,
  parameter int QUEUE_DEPTH = 7,
  parameter int LEAF_DEPTH  = 10,
  parameter int LEAF_W      = $clog2(LEAF_DEPTH + 1),
  parameter int FLIGHT_MAX  = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 alarm,
  input  logic                 load_valid,
  input  logic [7:0]           load_slot,
  input  logic [251:0]         load_data,
  input  logic                 batch_start,

  output logic                 root_append,
  output logic [7:0]           root_slot,
  output logic                 root_flush,

  input  logic [3:0]           visit_valid,
  input  logic [3:0][5:0]      visit_entry,
  input  logic [3:0]           visit_has_node,
  input  logic [3:0]           visit_node_index,
  input  logic [3:0]           visit_read_done,
  input  logic                 node_valid,
  input  logic                 node_index,
  input  logic [119:0]         node_fields,
  input  logic [1:0]           node_visit,
  output logic                 read_done_valid,
  output logic [1:0]           read_done_visit,

  input  logic                 lookup_busy,
  output logic [5:0]           lookup_entry,
  input  logic [5:0]           lookup_chunk,
  input  logic [6:0]           lookup_count,
  output logic                 read_request,
  output logic [9:0]           read_address,
  input  logic                 read_grant,
  input  logic                 read_data_valid,
  input  logic [31:0]          read_data,

  input  logic [3:0][3:0]      queue_count,
  input  logic [BOX_UNITS-1:0][LEAF_W-1:0] leaf_count,
  input  logic                 retire,

  input  logic [1:0][447:0]    node_entry,

  output logic                 setup_valid,
  output logic [95:0]          ray_origin,
  output logic [95:0]          ray_inv,
  output logic [31:0]          ray_tmax,
  output logic [95:0]          node_origin,
  output logic [23:0]          node_scale,
  output logic [SIDE_W-1:0]    setup_side
);

  localparam int PHASES   = 4 / BOX_UNITS;
  localparam int CREDIT_W = $clog2(LEAF_DEPTH + PHASES * FLIGHT_MAX + 1);

  // =====================================================================
  // Port registers
  // =====================================================================

  logic          alarm_q;
  logic          load_valid_q;
  logic          batch_start_q;
  logic [7:0]    load_slot_q;
  logic [251:0]  load_data_q;
  logic          load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_q <= 1'b0;
      load_valid_q <= 1'b0;
      batch_start_q <= 1'b0;
    end else begin
      alarm_q <= alarm;
      load_valid_q <= load_valid;
      batch_start_q <= batch_start;
    end
  end

  // Ray record register, loaded once for each ray of a batch
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_slot_q <= load_slot;
    load_data_q <= load_data;
  end

  assign root_append = load_valid_q;
  assign root_slot = load_slot_q;
  assign root_flush = batch_start_q;

  // =====================================================================
  // List reader
  // =====================================================================

  logic        reader_active;
  logic [1:0]  reader_visit;
  logic [5:0]  reader_chunk;
  logic [3:0]  reader_word;
  logic [3:0]  reader_last_word;
  logic [1:0]  reader_last_top;
  logic        reader_start;
  logic        reader_skip;
  logic        reader_end;
  logic [6:0]  count_less_one;
  logic [1:0]  word_count;
  logic [1:0]  request_top;
  logic [1:0]  request_visit;
  logic        request_last;

  assign lookup_entry = visit_entry[reader_visit];
  assign count_less_one = lookup_count - 7'd1;

  assign reader_start = !reader_active && !lookup_busy
                     && visit_valid[reader_visit] && !visit_read_done[reader_visit];
  assign reader_skip = reader_start && (lookup_count == 7'd0);

  // Two words buffered or on their way at most
  assign read_request = reader_active && ((2'(word_count) + 2'(read_data_valid)) < 2'd2);
  assign read_address = {reader_chunk, reader_word};
  assign reader_end = read_request && read_grant && (reader_word == reader_last_word);

  assign read_done_valid = reader_skip || reader_end;
  assign read_done_visit = reader_visit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_visit <= '0;
    end else begin
      if (reader_start && !reader_skip) begin
        reader_active <= 1'b1;
      end
      if (reader_end) begin
        reader_active <= 1'b0;
      end
      if (reader_skip || reader_end) begin
        reader_visit <= reader_visit + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_chunk <= lookup_chunk;
      reader_word <= '0;
      reader_last_word <= count_less_one[5:2];
      reader_last_top <= count_less_one[1:0];
    end else if (read_request && read_grant) begin
      reader_word <= reader_word + 4'd1;
    end
  end

  // Word in flight
  always_ff @(posedge clk) begin
    if (read_request && read_grant) begin
      request_last <= (reader_word == reader_last_word);
      request_top <= (reader_word == reader_last_word) ? reader_last_top : 2'd3;
      request_visit <= reader_visit;
    end
  end

  // =====================================================================
  // Word buffer
  // =====================================================================

  logic [1:0]        word_valid;
  logic [1:0][31:0]  word_slots;
  logic [1:0][1:0]   word_top;
  logic [1:0][1:0]   word_visit;
  logic [1:0]        word_last;
  logic              word_pop;
  logic [1:0]        slot_index;

  assign word_count = 2'(word_valid[0]) + 2'(word_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      case ({read_data_valid, word_pop})
        2'b10:   word_valid <= {word_valid[0], 1'b1};
        2'b01:   word_valid <= {1'b0, word_valid[1]};
        default: word_valid <= word_valid;
      endcase
    end
  end

  // List SRAM output registered here
  always_ff @(posedge clk) begin
    if (word_pop) begin
      word_slots[0] <= word_slots[1];
      word_top[0] <= word_top[1];
      word_visit[0] <= word_visit[1];
      word_last[0] <= word_last[1];
    end
    if (read_data_valid) begin
      if (word_pop ? word_valid[1] : word_valid[0]) begin
        word_slots[1] <= read_data;
        word_top[1] <= request_top;
        word_visit[1] <= request_visit;
        word_last[1] <= request_last;
      end else begin
        word_slots[0] <= read_data;
        word_top[0] <= request_top;
        word_visit[0] <= request_visit;
        word_last[0] <= request_last;
      end
    end
  end

  // =====================================================================
  // Ray reads
  // =====================================================================

  logic          ray_read;
  logic          ray_in_flight;
  logic [7:0]    read_slot;
  logic          flight_last;
  logic [1:0]    flight_visit;
  logic [7:0]    flight_slot;
  logic          ray_capture;
  logic [127:0]  ray_store_first;
  logic [127:0]  ray_store_second;
  logic          ray_valid;
  logic [1:0]    ray_phase;
  logic [1:0]    ray_visit;
  logic [7:0]    ray_slot;
  logic          ray_last;
  logic [251:0]  ray_data;
  logic          ray_free_soon;
  logic          issue_likely;
  logic          issue;
  logic          credit_ok;

  assign read_slot = word_slots[0][8 * slot_index +: 8];
  assign issue_likely = visit_has_node[ray_visit] && !alarm_q;

  // Ray register free when the read data arrives
  // A read starts only when the ray register is certain or likely to be
  // free two edges later. When a stall proves it wrong, the data is dropped
  // and the same slot is read again.
  always_comb begin
    ray_free_soon = !ray_valid;
    if (ray_valid && (ray_phase == 2'(PHASES - 1))) begin
      ray_free_soon = 1'b1;
    end
    if (ray_valid && (ray_phase == 2'(PHASES - 2)) && ((ray_phase != 2'd0) || issue_likely)) begin
      ray_free_soon = 1'b1;
    end
  end

  assign ray_read = word_valid[0] && !ray_in_flight && !load_valid_q && ray_free_soon;
  assign ray_capture = ray_in_flight && (!ray_valid || (ray_phase == 2'(PHASES - 1)));
  assign word_pop = ray_capture && (slot_index == word_top[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_in_flight <= 1'b0;
      slot_index <= '0;
    end else begin
      ray_in_flight <= ray_read;
      if (ray_capture) begin
        slot_index <= word_pop ? 2'd0 : slot_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ray_read) begin
      flight_slot <= read_slot;
      flight_visit <= word_visit[0];
      flight_last <= word_last[0] && (slot_index == word_top[0]);
    end
  end

  // Ray stores
  // Origin and t-max share one store, inverse direction and ray ID the other.
  ray_ram u_store_first (
    .clk        (clk),
    .enable     (load_valid_q || ray_read),
    .write      (load_valid_q),
    .address    (load_valid_q ? load_slot_q : read_slot),
    .write_data ({load_data_q[223:192], load_data_q[95:0]}),
    .read_data  (ray_store_first)
  );

  ray_ram u_store_second (
    .clk        (clk),
    .enable     (load_valid_q || ray_read),
    .write      (load_valid_q),
    .address    (load_valid_q ? load_slot_q : read_slot),
    .write_data ({4'd0, load_data_q[251:224], load_data_q[191:96]}),
    .read_data  (ray_store_second)
  );

  // =====================================================================
  // Ray register and issue
  // =====================================================================

  logic [3:0]   in_flight;
  logic         ray_node;

  // Worst case room for every ray in flight and this one
  // A ray writes at most one word into each position queue, counting the
  // flush that ends its visit, and one leaf record for each child of a lane.
  always_comb begin
    credit_ok = 1'b1;
    for (int position = 0; position < 4; position++) begin
      if (5'(queue_count[position]) + 5'(in_flight) > 5'(QUEUE_DEPTH - 2)) begin
        credit_ok = 1'b0;
      end
    end
    for (int unit = 0; unit < BOX_UNITS; unit++) begin
      if (CREDIT_W'(leaf_count[unit]) + CREDIT_W'(PHASES * 32'(in_flight)) > CREDIT_W'(LEAF_DEPTH - PHASES)) begin
        credit_ok = 1'b0;
      end
    end
  end

  assign issue = ray_valid && (ray_phase == 2'd0) && visit_has_node[ray_visit] && !alarm_q && credit_ok;
  assign setup_valid = issue || (ray_valid && (ray_phase != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_valid <= 1'b0;
      ray_phase <= '0;
      in_flight <= '0;
    end else begin
      if (setup_valid) begin
        ray_phase <= (ray_phase == 2'(PHASES - 1)) ? 2'd0 : ray_phase + 2'd1;
        if (ray_phase == 2'(PHASES - 1)) begin
          ray_valid <= 1'b0;
        end
      end
      if (ray_capture) begin
        ray_valid <= 1'b1;
        ray_phase <= 2'd0;
      end
      in_flight <= in_flight + 4'(issue) - 4'(retire);
    end
  end

  // Ray SRAM outputs registered here
  always_ff @(posedge clk) begin
    if (ray_capture) begin
      ray_data <= {ray_store_second[123:0], ray_store_first};
      ray_slot <= flight_slot;
      ray_visit <= flight_visit;
      ray_last <= flight_last;
    end
  end

  // Node of the ray's visit, kept beside the ray register
  // Box setup's first stage reads the node origin and scales straight from
  // flops, loaded from the node pins in parallel with node_buf when the
  // node arrives, so the node path keeps its four stages without an entry
  // select in front of the subtraction. The node can arrive before, with
  // or after the ray. The late node_valid pin would miss a clock gate's
  // enable, so while the ray waits for its node the register takes the
  // pins in every cycle and stops once the node has loaded.
  logic [119:0] ray_node_fields;
  logic         node_fields_load;
  logic         node_fields_stored;
  logic         node_fields_clk;
  logic         node_arriving;
  logic         node_waiting;

  assign node_arriving = node_valid && (node_visit == (ray_capture ? flight_visit : ray_visit));
  assign node_fields_load = ray_capture || node_waiting;
  assign node_fields_stored = ray_capture && visit_has_node[flight_visit];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_waiting <= 1'b0;
    end else if (ray_capture) begin
      node_waiting <= !node_fields_stored && !node_arriving;
    end else if (node_arriving) begin
      node_waiting <= 1'b0;
    end
  end

  clock_gate u_node_fields_gate (
    .clk         (clk),
    .enable      (node_fields_load),
    .test_enable (scan_en),
    .gated_clk   (node_fields_clk)
  );

  always_ff @(posedge node_fields_clk) begin
    if (node_fields_stored) begin
      ray_node <= visit_node_index[flight_visit];
      ray_node_fields <= node_entry[visit_node_index[flight_visit]][119:0];
    end else begin
      ray_node <= node_index;
      ray_node_fields <= node_fields;
    end
  end
  assign ray_origin = ray_data[95:0];
  assign ray_tmax = ray_data[127:96];
  assign ray_inv = ray_data[223:128];
  assign node_origin = ray_node_fields[95:0];
  assign node_scale = ray_node_fields[119:96];
  assign setup_side = {ray_last, ray_slot, ray_data[251:224], ray_visit, ray_node, ray_phase};

  // =====================================================================
  // Checks
  // =====================================================================

  logic node_waited;

  // First ray of a visit waiting in the ray register when its node loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_waited <= 1'b0;
    end else begin
      node_waited <= node_valid && ray_valid && (ray_phase == 2'd0) && (ray_visit == node_visit);
    end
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

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 2'd0 : reset_run + 2'(reset_run != 2'd3);
    if (!rst_n && reset_run == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!node_waited || alarm_q || !credit_ok || issue)
        else $error("first ray of a visit missed box setup after its node loaded");
      assert (!(load_valid_q && ray_in_flight))
        else $error("ray load during traversal");
      assert (in_flight <= 4'(FLIGHT_MAX))
        else $error("more rays in flight than the pipeline holds");
      assert (!(ray_valid && (ray_phase == 2'd0) && visit_has_node[ray_visit] && node_waiting))
        else $error("ray ready to issue while its node fields wait for the pins");
    end
  end

endmodule
