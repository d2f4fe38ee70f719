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
  output logic                write_index,
  output logic [1:0][447:0]   entry_data
);

  // Entry rotation
  // Nodes arrive in commit order and visits complete in commit order,
  // so node i always lands in entry i mod 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
    end else if (node_valid) begin
      write_index <= ~write_index;
    end
  end

  // Entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [447:0] entry_node;

    assign entry_load = node_valid && (write_index == entry[0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_node <= node_data;
    end

    assign entry_data[entry] = entry_node;
  end

endmodule
