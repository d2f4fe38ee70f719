// =====================================================================
// leaf_fifo.sv
// Leaf records to the top over the 32-bit link
// =====================================================================

module leaf_fifo #(
  parameter int BOX_UNITS = 2,
  parameter int DEPTH     = 10,
  parameter int COUNT_W   = $clog2(DEPTH + 1)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [BOX_UNITS-1:0]               push,
  input  logic [BOX_UNITS-1:0][59:0]         record,
  input  logic                               leaf_credit,
  output logic                               leaf_valid,
  output logic [31:0]                        leaf_data,
  output logic                               leaf_empty,
  output logic [BOX_UNITS-1:0][COUNT_W-1:0]  count
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [BOX_UNITS-1:0][COUNT_W-1:0]  count_next;
  logic [BOX_UNITS-1:0][59:0]         head;
  logic [BOX_UNITS-1:0]               pop;
  logic                               credit_q;
  logic [2:0]                         credits;
  logic                               second_pending;
  logic [31:0]                        second_beat;
  logic                               lane;
  logic                               lane_next;
  logic                               any_record;
  logic                               send;
  logic [59:0]                        pop_record;

  // One lane for each box unit
  // Each unit hits at most one leaf child a cycle, so every lane has one
  // write port. Leaf records of a batch may leave in any order.
  for (genvar unit = 0; unit < BOX_UNITS; unit++) begin : g_lane
    logic [DEPTH-1:0][59:0] entry;
    logic [INDEX_W-1:0]     read_pointer;
    logic [INDEX_W-1:0]     write_pointer;

    assign head[unit] = entry[read_pointer];
    assign count_next[unit] = count[unit] + COUNT_W'(push[unit]) - COUNT_W'(pop[unit]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count[unit] <= '0;
      end else begin
        if (pop[unit]) begin
          read_pointer <= (read_pointer == INDEX_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        if (push[unit]) begin
          write_pointer <= (write_pointer == INDEX_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        count[unit] <= count_next[unit];
      end
    end

    // Entries clocked only when written
    // The kit has no enable flip-flop, so a gate for each entry replaces a
    // multiplexer on every bit.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic        entry_clk;
      logic [59:0] entry_record;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push[unit] && (write_pointer == INDEX_W'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_record <= record[unit];
      end

      assign entry[index] = entry_record;
    end
  end

  // Lane choice, turn by turn
  always_comb begin
    lane_next = lane;
    any_record = 1'b0;
    for (int unit = 0; unit < BOX_UNITS; unit++) begin
      any_record = any_record | (count[unit] != '0);
    end
    if (BOX_UNITS > 1) begin
      if (count[lane] == '0) begin
        lane_next = ~lane;
      end
    end else begin
      lane_next = 1'b0;
    end
  end

  // Link beats
  // The ray ID leaves first and the leaf pointer second, each beat for a credit
  assign send = (credits != 3'd0) && (second_pending || any_record);
  assign pop_record = head[lane_next];

  always_comb begin
    pop = '0;
    if (send && !second_pending) begin
      pop[lane_next] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 1'b0;
      credit_q <= 1'b0;
      credits <= 3'd4;
      second_pending <= 1'b0;
      leaf_valid <= 1'b0;
      leaf_empty <= 1'b1;
    end else begin
      credit_q <= leaf_credit;
      credits <= credits + 3'(credit_q) - 3'(send);
      if (send && !second_pending && (BOX_UNITS > 1)) begin
        lane <= ~lane_next;
      end
      if (send) begin
        second_pending <= !second_pending;
      end
      leaf_valid <= send;
      leaf_empty <= !send && !second_pending && (count_next == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (send && !second_pending) begin
      second_beat <= pop_record[31:0];
    end
    if (send) begin
      leaf_data <= second_pending ? second_beat : {4'd0, pop_record[59:32]};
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

  // Overflow and credit checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int unit = 0; unit < BOX_UNITS; unit++) begin
        assert (count_next[unit] <= COUNT_W'(DEPTH))
          else $error("leaf FIFO lane %0d overflow", unit);
      end
      assert (!(credit_q && !send && (credits == 3'd4)))
        else $error("leaf credit beyond four");
    end
  end

endmodule
