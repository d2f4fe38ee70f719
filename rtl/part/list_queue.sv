// =====================================================================
// list_queue.sv
// Write queues of the four append positions
// =====================================================================

module list_queue #(
  parameter int DEPTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       push,
  input  logic [3:0][9:0]  push_address,
  input  logic [3:0][31:0] push_data,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,
  output logic [3:0][31:0] bank_data,
  output logic [3:0]       pop,
  output logic [3:0][3:0]  count,
  output logic [3:0][3:0]  count_next
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [3:0][DEPTH-1:0]        entry_valid;
  logic [3:0][DEPTH-1:0][9:0]   entry_address;
  logic [3:0][DEPTH-1:0][31:0]  entry_data;
  logic [3:0]                   head_valid;
  logic [3:0][9:0]              head_address;
  logic [3:0][31:0]             head_data;

  // One queue for each position
  // A position takes at most one word a cycle, so every queue has a single
  // write port, and each bank drains one word a cycle from any queue.
  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [INDEX_W-1:0] read_pointer;
    logic [INDEX_W-1:0] write_pointer;

    assign head_valid[position] = entry_valid[position][read_pointer];
    assign head_address[position] = entry_address[position][read_pointer];
    assign head_data[position] = entry_data[position][read_pointer];
    assign count_next[position] = count[position] + 4'(push[position]) - 4'(pop[position]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count[position] <= '0;
        entry_valid[position] <= '0;
      end else begin
        if (pop[position]) begin
          entry_valid[position][read_pointer] <= 1'b0;
          read_pointer <= (read_pointer == INDEX_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        if (push[position]) begin
          entry_valid[position][write_pointer] <= 1'b1;
          write_pointer <= (write_pointer == INDEX_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        count[position] <= count_next[position];
      end
    end

    // Entries clocked only when written
    // The kit has no enable flip-flop, so a gate for each entry replaces a
    // multiplexer on every bit.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic        entry_clk;
      logic [41:0] entry_word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push[position] && (write_pointer == INDEX_W'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= {push_address[position], push_data[position]};
      end

      assign entry_address[position][index] = entry_word[41:32];
      assign entry_data[position][index] = entry_word[31:0];
    end
  end

  // Bank drain, lowest position first
  logic [3:0][3:0] bank_grant;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]       match;
    logic [3:0][39:0] term;

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign match[position] = head_valid[position] && (head_address[position][9:8] == 2'(bank));
      if (position == 0) begin : g_first
        assign bank_grant[bank][position] = match[position];
      end else begin : g_later
        assign bank_grant[bank][position] = match[position] && !(|match[position-1:0]);
      end
      assign term[position] = {40{bank_grant[bank][position]}}
                            & {head_address[position][7:0], head_data[position]};
    end

    assign bank_write[bank] = |match;
    assign {bank_address[bank], bank_data[bank]} = term[0] | term[1] | term[2] | term[3];
  end

  for (genvar position = 0; position < 4; position++) begin : g_pop
    assign pop[position] = bank_grant[0][position] | bank_grant[1][position]
                         | bank_grant[2][position] | bank_grant[3][position];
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

  // Overflow check
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int position = 0; position < 4; position++) begin
        assert (!push[position] || (count[position] != 4'(DEPTH)) || pop[position])
          else $error("list write queue %0d overflow", position);
      end
    end
  end

endmodule
