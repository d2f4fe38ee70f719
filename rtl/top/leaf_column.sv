// =====================================================================
// leaf_column.sv
// Leaf link receivers and arbiter of one partition column
// =====================================================================

module leaf_column #(
  parameter int PARTS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [PARTS-1:0] part_leaf_valid,
  input  logic [31:0]      part_leaf_data [PARTS],
  input  logic [PARTS-1:0] part_leaf_empty,
  output logic [PARTS-1:0] leaf_credit,
  output logic             push,
  output logic [59:0]      push_record,
  input  logic             push_credit,
  output logic             idle
);

  // Entries of this column's FIFO in leaf_final, which returns their credits
  localparam int FINAL_DEPTH = 2;

  // Link input registers
  logic [PARTS-1:0] link_valid_q;
  logic [31:0]      link_data_q [PARTS];
  logic [PARTS-1:0] link_empty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= '0;
      link_empty_q <= '0;
    end else begin
      link_valid_q <= part_leaf_valid;
      link_empty_q <= part_leaf_empty;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      link_data_q[p] <= part_leaf_data[p];
    end
  end

  // Receivers, two records of two beats each
  // A receiver frees its read slot a cycle after the grant, from the
  // registered grant, so that no path runs from one receiver through the
  // arbiter and back. Its request is masked in that cycle, which costs
  // nothing because a link brings at most one record every two cycles.
  // The first of the record's two credits leaves in the next cycle and
  // the second one after it, as early as a grant without the register
  // would have sent them.
  logic [1:0]       write_beat [PARTS];
  logic             read_slot [PARTS];
  logic [1:0]       slot_full [PARTS];
  logic [27:0]      slot_ray [PARTS][2];
  logic [31:0]      slot_pointer [PARTS][2];
  logic [59:0]      head_record [PARTS];
  logic [1:0]       credit_return [PARTS];
  logic [PARTS-1:0] request;
  logic [PARTS-1:0] grant;
  logic [PARTS-1:0] granted_q;
  logic [PARTS-1:0] receiver_idle;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      request[p]       = slot_full[p][read_slot[p]] && !granted_q[p];
      receiver_idle[p] = slot_full[p] == 2'd0 && !write_beat[p][0] && !link_valid_q[p];
      head_record[p]   = {slot_ray[p][read_slot[p]], slot_pointer[p][read_slot[p]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_credit <= '0;
      for (int p = 0; p < PARTS; p++) begin
        write_beat[p]    <= 2'd0;
        read_slot[p]     <= 1'b0;
        slot_full[p]     <= 2'd0;
        credit_return[p] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        leaf_credit[p]   <= granted_q[p] || credit_return[p] != 2'd0;
        credit_return[p] <= credit_return[p] + {1'b0, granted_q[p]} - {1'b0, credit_return[p] != 2'd0 && !granted_q[p]};
        if (granted_q[p]) begin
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
  for (genvar p = 0; p < PARTS; p++) begin : g_receiver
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

  // Round-robin grant
  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic       grant_found;
  logic [2:0] credits;
  logic       send;

  always_comb begin
    grant_index = 2'd0;
    grant_found = 1'b0;
    for (int r = PARTS - 1; r >= 0; r--) begin
      if (request[r]) begin
        grant_index = r[1:0];
        grant_found = 1'b1;
      end
    end
    for (int r = PARTS - 1; r >= 0; r--) begin
      if (request[r] && r[1:0] > last_grant) begin
        grant_index = r[1:0];
      end
    end
  end

  assign send = grant_found && credits != 3'd0;

  always_comb begin
    grant = '0;
    if (send) begin
      grant[grant_index] = 1'b1;
    end
  end

  // Push register toward leaf_final
  // The record leaves from a register and its credit is spent at the
  // grant, because the final arbiter stands beside the west-edge port.
  logic [59:0] selected;

  always_comb begin
    selected = 60'd0;
    for (int p = 0; p < PARTS; p++) begin
      if (grant[p]) begin
        selected = selected | head_record[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push       <= 1'b0;
      granted_q  <= '0;
      last_grant <= 2'd0;
      credits    <= 3'(FINAL_DEPTH);
      idle       <= 1'b0;
    end else begin
      push      <= send;
      granted_q <= grant;
      credits   <= credits - 3'(send) + 3'(push_credit);
      if (send) begin
        last_grant <= grant_index;
      end
      // A slot is freed at the edge that ends its record's push, so
      // empty slots mean that no push is in flight.
      idle <= &link_empty_q && &receiver_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      push_record <= selected;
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

  // Link and credit checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        assert (!link_valid_q[p] || !slot_full[p][write_beat[p][1]]) else $error("leaf_column: leaf link beat without a credit");
      end
      assert (32'(credits) <= FINAL_DEPTH) else $error("leaf_column: more credits than final FIFO entries");
    end
  end

endmodule
