// =====================================================================
// leaf_arb.sv
// Leaf link receivers and output record arbiter
// =====================================================================

module leaf_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  part_leaf_valid,
  input  logic [31:0] part_leaf_data [8],
  input  logic [7:0]  part_leaf_empty,
  output logic [7:0]  leaf_credit,
  output logic        port_push,
  output logic [63:0] port_data,
  input  logic        port_credit,
  input  logic        error_valid,
  input  logic [31:0] error_pointer,
  output logic        error_taken,
  input  logic        status_valid,
  input  logic [63:0] status_record,
  output logic        status_taken,
  input  logic        empty_batch,
  input  logic        traversal_done,
  input  logic [11:0] batch_rays,
  output logic        batch_closed
);

  localparam logic [3:0] TYPE_LEAF  = 4'd1;
  localparam logic [3:0] TYPE_DONE  = 4'd2;
  localparam logic [3:0] TYPE_DEPTH = 4'd5;
  localparam int         TOP        = 8;
  // Entries of the port FIFO in leaf_port, which returns their credits
  localparam int         PORT_DEPTH = 4;

  // Link input registers
  logic [7:0]  link_valid_q;
  logic [31:0] link_data_q [8];
  logic [7:0]  link_empty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 8'd0;
      link_empty_q <= 8'd0;
    end else begin
      link_valid_q <= part_leaf_valid;
      link_empty_q <= part_leaf_empty;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      link_data_q[p] <= part_leaf_data[p];
    end
  end

  // Receivers, two records of two beats each
  logic [1:0]  write_beat [8];
  logic        read_slot [8];
  logic [1:0]  slot_full [8];
  logic [27:0] slot_ray [8][2];
  logic [31:0] slot_pointer [8][2];
  logic [2:0]  credit_return [8];
  logic [8:0]  request;
  logic [8:0]  grant;
  logic        load_out;
  logic [7:0]  receiver_idle;
  logic [2:0]  queue_count;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      request[p]       = slot_full[p][read_slot[p]];
      receiver_idle[p] = slot_full[p] == 2'd0 && !write_beat[p][0] && !link_valid_q[p];
    end
    request[TOP] = queue_count != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_credit <= 8'd0;
      for (int p = 0; p < 8; p++) begin
        write_beat[p]    <= 2'd0;
        read_slot[p]     <= 1'b0;
        slot_full[p]     <= 2'd0;
        credit_return[p] <= 3'd0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        leaf_credit[p]   <= credit_return[p] != 3'd0;
        credit_return[p] <= credit_return[p] - {2'd0, credit_return[p] != 3'd0} + {1'b0, grant[p] & load_out, 1'b0};
        if (grant[p] & load_out) begin
          slot_full[p][read_slot[p]] <= 1'b0;
          read_slot[p]               <= !read_slot[p];
        end
        if (link_valid_q[p]) begin
          write_beat[p] <= write_beat[p] + 2'd1;
          if (write_beat[p][0]) begin
            slot_full[p][write_beat[p][1]] <= 1'b1;
          end
        end
      end
    end
  end

  // Beat storage, one clock gate for each beat position
  for (genvar p = 0; p < 8; p++) begin : g_receiver
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic        beat_clock;
      logic [31:0] beat_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (link_valid_q[p] && write_beat[p] == 2'(beat)),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat_data <= link_data_q[p];
      end

      if (beat % 2 == 0) begin : g_ray
        assign slot_ray[p][beat / 2] = beat_data[27:0];
      end else begin : g_pointer
        assign slot_pointer[p][beat / 2] = beat_data;
      end
    end
  end

  // Own record queue
  logic [63:0] queue_data [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_push;
  logic [63:0] queue_record;
  logic        queue_pop;

  assign queue_pop    = grant[TOP] & load_out;

  // Batch-done condition
  logic [2:0]  settle;
  logic        empty_pending;
  logic        links_idle;
  logic        done_push;
  logic [31:0] leaf_count;

  assign links_idle = &link_empty_q && &receiver_idle;
  // Four cycles let a late leaf_empty fall after the last completion report.
  assign done_push  = traversal_done && settle == 3'd4 && links_idle;

  always_comb begin
    queue_push   = 1'b0;
    queue_record = 64'd0;
    error_taken  = 1'b0;
    status_taken = 1'b0;
    if (queue_count != 3'd4) begin
      if (error_valid) begin
        queue_push          = 1'b1;
        queue_record[63:60] = TYPE_DEPTH;
        queue_record[31:0]  = error_pointer;
        error_taken         = 1'b1;
      end else if (done_push) begin
        queue_push          = 1'b1;
        queue_record[63:60] = TYPE_DONE;
        queue_record[43:32] = batch_rays;
        queue_record[31:0]  = leaf_count;
      end else if (empty_pending) begin
        queue_push          = 1'b1;
        queue_record[63:60] = TYPE_DONE;
      end else if (status_valid) begin
        queue_push   = 1'b1;
        queue_record = status_record;
        status_taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write   <= 2'd0;
      queue_read    <= 2'd0;
      queue_count   <= 3'd0;
      settle        <= 3'd0;
      empty_pending <= 1'b0;
      batch_closed  <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count  <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      batch_closed <= 1'b0;
      if (!traversal_done) begin
        settle <= 3'd0;
      end else if (settle != 3'd4) begin
        settle <= settle + 3'd1;
      end
      if (queue_push && !error_valid && done_push) begin
        settle       <= 3'd0;
        batch_closed <= 1'b1;
      end
      if (empty_batch) begin
        empty_pending <= 1'b1;
      end else if (queue_push && !error_valid && !done_push) begin
        empty_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= queue_record;
    end
  end

  // Round-robin grant
  logic [3:0] last_grant;
  logic [3:0] grant_index;
  logic       grant_found;

  always_comb begin
    grant_index = 4'd0;
    grant_found = 1'b0;
    for (int r = 8; r >= 0; r--) begin
      if (request[r]) begin
        grant_index = r[3:0];
        grant_found = 1'b1;
      end
    end
    for (int r = 8; r >= 0; r--) begin
      if (request[r] && r[3:0] > last_grant) begin
        grant_index = r[3:0];
      end
    end
    grant = 9'd0;
    if (grant_found) begin
      grant[grant_index] = 1'b1;
    end
  end

  // Arbiter's output register and skid register
  // The arbiter stands far from the west-edge port, so its two registers
  // feed the port FIFO in leaf_port and advance on that FIFO's credits,
  // not on leaf_out_ready.
  logic [1:0]  out_count;
  logic [63:0] out_head;
  logic [63:0] out_skid;
  logic        out_pop;
  logic        out_push;
  logic [63:0] selected;
  logic [2:0]  arb_credits;

  assign load_out = (out_count != 2'd2);
  assign out_pop  = (out_count != 2'd0) && (arb_credits != 3'd0);
  assign out_push = load_out && grant_found;

  always_comb begin
    selected = 64'd0;
    for (int p = 0; p < 8; p++) begin
      if (grant[p]) begin
        selected = selected | {TYPE_LEAF, slot_ray[p][read_slot[p]], slot_pointer[p][read_slot[p]]};
      end
    end
    if (grant[TOP]) begin
      selected = selected | queue_data[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count    <= 2'd0;
      arb_credits <= 3'(PORT_DEPTH);
      last_grant   <= 4'd0;
      leaf_count   <= 32'd0;
    end else begin
      out_count    <= out_count + 2'(out_push) - 2'(out_pop);
      arb_credits <= arb_credits - 3'(out_pop) + 3'(port_credit);
      if (out_push) begin
        last_grant <= grant_index;
      end
      if (out_push && !grant[TOP]) begin
        leaf_count <= leaf_count + 32'd1;
      end
      if (queue_push && !error_valid && done_push) begin
        leaf_count <= 32'd0;
      end
    end
  end

  // Push register toward the port
  // The push and its record leave from registers, because the port FIFO
  // stands about 400 um away. The credit is spent at the pop, so the
  // record in this register is already counted against the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_push <= 1'b0;
    end else begin
      port_push <= out_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      port_data <= out_head;
    end
  end

  // The head leaves at a pop, and the skid record or the new one moves up
  always_ff @(posedge clk) begin
    if (out_pop) begin
      if (out_count == 2'd2) begin
        out_head <= out_skid;
      end else if (out_push) begin
        out_head <= selected;
      end
    end else if (out_push) begin
      if (out_count == 2'd0) begin
        out_head <= selected;
      end else begin
        out_skid <= selected;
      end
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

  // Link checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int p = 0; p < 8; p++) begin
        assert (!link_valid_q[p] || !slot_full[p][write_beat[p][1]]) else $error("leaf_arb: leaf link beat without a credit");
      end
      assert (!(queue_push && !error_valid && done_push) || (&link_empty_q && &receiver_idle)) else $error("leaf_arb: batch done with a leaf link busy");
      assert (32'(arb_credits) <= PORT_DEPTH) else $error("leaf_arb: more port credits than FIFO entries");
    end
  end

endmodule
