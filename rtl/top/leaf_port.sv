// =====================================================================
// leaf_port.sv
// Port FIFO of the leaf output, beside the west-edge port
// =====================================================================

// Four entries, entry 0 the head. leaf_out_ready reaches only these
// registers. Each record that leaves returns one credit to the arbiter a
// cycle later. With the arbiter's push register the round trip is four
// cycles, which the four entries cover at one record a cycle while the
// port is ready. leaf_out_valid is a register of its own, low from the
// first edge that samples rst_n low.
module leaf_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_request_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        credit,
  output logic        leaf_out_valid,
  input  logic        leaf_out_ready,
  output logic [63:0] leaf_out_data,
  output logic        batch_done_sent
);

  localparam logic [3:0] TYPE_DONE = 4'd2;
  localparam int         DEPTH     = 4;

  logic [63:0] entry [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [1:0]  write_index;
  logic        valid_q;
  logic        pop;

  assign leaf_out_valid = valid_q;
  assign leaf_out_data  = entry[0];
  assign pop            = valid_q && leaf_out_ready;
  assign count_next     = count + 3'(push) - 3'(pop);
  assign write_index    = 2'(count - 3'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count           <= 3'd0;
      credit          <= 1'b0;
      batch_done_sent <= 1'b0;
    end else begin
      count           <= count_next;
      credit          <= pop;
      batch_done_sent <= pop && entry[0][63:60] == TYPE_DONE;
    end
  end

  // rst_n is the top's registered reset, reset_request_n the rst_n port
  always_ff @(posedge clk) begin
    valid_q <= reset_request_n && rst_n && count_next != 3'd0;
  end

  // Entries shift towards the head at a pop; a push lands behind the
  // last held record
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic        entry_load;
    logic        entry_write;
    logic [63:0] entry_next;
    logic [63:0] entry_q;

    assign entry[e]    = entry_q;
    assign entry_write = push && write_index == 2'(e);
    assign entry_load  = pop || entry_write;

    always_comb begin
      entry_next = entry_q;
      if (pop) begin
        if (e < DEPTH - 1) begin
          entry_next = entry[(e + 1) % DEPTH];
        end
      end
      if (entry_write) begin
        entry_next = push_data;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= entry_next;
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
      assert (!push || count != 3'(DEPTH) || pop) else $error("leaf_port: FIFO written while full");
    end
  end

endmodule
