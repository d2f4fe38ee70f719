// =====================================================================
// node_bcast.sv
// Node fan-out from the group copies
// =====================================================================

module node_bcast (
  input  logic [1:0]        copy_valid,
  input  logic [1:0][447:0] copy_data,
  output logic [7:0]        part_node_valid,
  output logic [7:0][447:0] part_node_data
);

  // Copy of each partition: 0 for column 1 (u_part0, u_part3, u_part6),
  // 1 for columns 2 and 3
  localparam logic [7:0] GROUP = 8'b1011_0110;

  // The layout buffers this fan-out, and it has no register of its own.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      part_node_valid[p] = copy_valid[GROUP[p]];
      part_node_data[p]  = copy_data[GROUP[p]];
    end
  end

endmodule
