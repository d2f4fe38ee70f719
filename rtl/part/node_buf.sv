// =====================================================================
// node_buf.sv
// Two-entry node buffer, loaded from the node pins
// =====================================================================

module node_buf (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                node_valid,
  input  logic [447:0]        node_data,
  input  logic                release_valid,
  output logic                write_index,
  output logic [1:0][447:0]   entry_data
);

  logic       release_index;
  logic [1:0] entry_busy;

  // Entry rotation
  // Nodes arrive in commit order and visits complete in commit order,
  // so node i always lands in entry i mod 2 and leaves it when visit i
  // completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      release_index <= 1'b0;
      entry_busy <= '0;
    end else begin
      if (release_valid) begin
        release_index <= ~release_index;
        entry_busy[release_index] <= 1'b0;
      end
      if (node_valid) begin
        write_index <= ~write_index;
        entry_busy[write_index] <= 1'b1;
      end
    end
  end

  // Entries
  // The node_valid pin arrives too late for a clock gate's enable, so the
  // free entry next in turn takes the pins in every cycle, and holds the
  // node from the edge at which it arrives until its visit completes. The
  // top sends a node only into a free entry (specification 4.3). Each half
  // of an entry has its own gate, because the halves stand at the north
  // and south edges beside their pins and one branch of the clock tree
  // across the block would clock them late.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_open;

    assign entry_open = (write_index == entry[0]) && !entry_busy[entry];

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         half_clk;
      logic [223:0] half_node;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_open),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_node <= node_data[224 * half +: 224];
      end

      assign entry_data[entry][224 * half +: 224] = half_node;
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

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!node_valid || !entry_busy[write_index])
        else $error("node arrived while both entries hold nodes of uncompleted visits");
      assert (!release_valid || entry_busy[release_index])
        else $error("visit completed without a node in its entry");
    end
  end

endmodule
