// =====================================================================
// leaf_final.sv
// Final leaf record arbiter beside the leaf port
// =====================================================================

module leaf_final (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  column_push,
  input  logic [59:0] column_record [3],
  output logic [2:0]  column_credit,
  input  logic [2:0]  column_idle,
  input  logic        records_push,
  input  logic [47:0] records_record,
  output logic        records_credit,
  output logic        port_push,
  output logic [63:0] port_data,
  input  logic        port_credit
);

  localparam logic [3:0] TYPE_LEAF    = 4'd1;
  localparam logic [3:0] TYPE_DONE    = 4'd2;
  localparam int         RECORDS      = 3;
  // Entries of the port FIFO in leaf_port, which returns their credits
  localparam int         PORT_DEPTH   = 4;

  // Column FIFOs
  // Two entries let a column send a record every other cycle over its
  // four-cycle credit loop, more than its share of the port while every
  // column has records.
  logic [59:0] column_entry [3][2];
  logic        column_write [3];
  logic        column_read [3];
  logic [1:0]  column_count [3];
  logic [59:0] column_head [3];
  logic [3:0]  pop;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      column_head[c] = column_entry[c][column_read[c]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        column_write[c] <= 1'b0;
        column_read[c]  <= 1'b0;
        column_count[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (column_push[c]) begin
          column_write[c] <= !column_write[c];
        end
        if (pop[c]) begin
          column_read[c] <= !column_read[c];
        end
        column_count[c] <= column_count[c] + 2'(column_push[c]) - 2'(pop[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (column_push[c]) begin
        column_entry[c][column_write[c]] <= column_record[c];
      end
    end
  end

  // Record FIFO
  // A record arrives as its type and bits 43 to 0, since bits 59 to 44
  // of every own record are zero.
  logic [47:0] records_entry [2];
  logic        records_write;
  logic        records_read;
  logic [1:0]  records_count;
  logic [47:0] records_entry_head;
  logic [63:0] records_head;

  assign records_entry_head = records_entry[records_read];
  assign records_head       = {records_entry_head[47:44], 16'd0, records_entry_head[43:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_write <= 1'b0;
      records_read  <= 1'b0;
      records_count <= 2'd0;
    end else begin
      if (records_push) begin
        records_write <= !records_write;
      end
      if (pop[RECORDS]) begin
        records_read <= !records_read;
      end
      records_count <= records_count + 2'(records_push) - 2'(pop[RECORDS]);
    end
  end

  always_ff @(posedge clk) begin
    if (records_push) begin
      records_entry[records_write] <= records_record;
    end
  end

  // Batch-done gate
  // A column's idle flag arrives here two cycles after the state that it
  // describes, and every record that the column pushed before that state
  // is in its FIFO by then. A batch-done record comes only after every
  // visit has completed, when no leaf record is left to enter a link, so
  // idle flags and empty FIFOs mean that every leaf record of the batch
  // has passed this arbiter.
  logic [2:0] idle_q;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 3'd0;
    end else begin
      idle_q <= column_idle;
    end
  end

  assign drained = &idle_q && column_count[0] == 2'd0 && column_count[1] == 2'd0 && column_count[2] == 2'd0;

  // Round-robin grant over nine turns
  // The turns follow the partitions, p0 to p7, then the record queue, and
  // each partition's turn goes to its column. A column of three
  // partitions thus gets three turns and the third column two, so every
  // partition keeps the share that a round robin over all eight gives.
  localparam logic [17:0] TURN_SOURCE = {2'd3, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0};

  logic [3:0]  request;
  logic [8:0]  turn_request;
  logic [3:0]  grant;
  logic [3:0]  last_turn;
  logic [3:0]  turn_index;
  logic [1:0]  grant_index;
  logic        grant_found;
  logic [2:0]  port_credits;
  logic        send;
  logic        done_grant;
  logic [31:0] leaf_count;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      request[c] = column_count[c] != 2'd0;
    end
    request[RECORDS] = records_count != 2'd0 && (records_head[63:60] != TYPE_DONE || drained);
    for (int t = 0; t < 9; t++) begin
      turn_request[t] = request[TURN_SOURCE[2*t +: 2]];
    end
  end

  always_comb begin
    turn_index  = 4'd0;
    grant_found = 1'b0;
    for (int t = 8; t >= 0; t--) begin
      if (turn_request[t]) begin
        turn_index  = t[3:0];
        grant_found = 1'b1;
      end
    end
    for (int t = 8; t >= 0; t--) begin
      if (turn_request[t] && t[3:0] > last_turn) begin
        turn_index = t[3:0];
      end
    end
    grant_index = TURN_SOURCE[2*turn_index +: 2];
  end

  assign send       = grant_found && port_credits != 3'd0;
  assign done_grant = grant[RECORDS] && records_head[63:60] == TYPE_DONE;

  always_comb begin
    grant = 4'd0;
    if (send) begin
      grant[grant_index] = 1'b1;
    end
  end

  assign pop = grant;

  // Output record
  // The batch-done record takes the count of leaf records granted since
  // the previous one.
  logic [63:0] selected;

  always_comb begin
    selected = 64'd0;
    for (int c = 0; c < 3; c++) begin
      if (grant[c]) begin
        selected = selected | {TYPE_LEAF, column_head[c]};
      end
    end
    if (grant[RECORDS]) begin
      selected = selected | records_head;
    end
    if (done_grant) begin
      selected[31:0] = leaf_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_push      <= 1'b0;
      port_credits   <= 3'(PORT_DEPTH);
      last_turn      <= 4'd0;
      leaf_count     <= 32'd0;
      column_credit  <= 3'd0;
      records_credit <= 1'b0;
    end else begin
      port_push      <= send;
      port_credits   <= port_credits - 3'(send) + 3'(port_credit);
      column_credit  <= pop[2:0];
      records_credit <= pop[RECORDS];
      if (send) begin
        last_turn <= turn_index;
      end
      if (send && !grant[RECORDS]) begin
        leaf_count <= leaf_count + 32'd1;
      end
      if (done_grant) begin
        leaf_count <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      port_data <= selected;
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int c = 0; c < 3; c++) begin
        assert (!column_push[c] || column_count[c] != 2'd2) else $error("leaf_final: column FIFO written while full");
      end
      assert (32'(port_credits) <= PORT_DEPTH) else $error("leaf_final: more port credits than FIFO entries");
    end
  end

endmodule
