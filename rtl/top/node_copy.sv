// =====================================================================
// node_copy.sv
// Node response register for one partition group
// =====================================================================

// Kept whole in synthesis: flattened, the two copies' equal flops
// would be merged into one.
(* keep_hierarchy *)
module node_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [447:0] load_data,
  output logic         node_valid,
  output logic [447:0] node_data
);

  // Node valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= load;
    end
  end

  // Node fields, loaded in every cycle: a clock gate here would need the
  // response handshake, which cannot reach the far copy's gate in time.
  // node_valid marks the cycle that holds a node.
  always_ff @(posedge clk) begin
    node_data <= load_data;
  end

endmodule
