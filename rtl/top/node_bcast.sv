// =====================================================================
// node_bcast.sv
// Node fan-out from the response register
// =====================================================================

module node_bcast (
  input  logic [447:0]      node_data,
  output logic [7:0][447:0] part_node_data
);

  // The layout buffers this fan-out, and it has no register of its own.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      part_node_data[p] = node_data;
    end
  end

endmodule
