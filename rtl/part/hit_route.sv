// =====================================================================
// hit_route.sv
// Survivors to the child lists, leaf hits to the FIFO
// =====================================================================

module hit_route #(
  parameter int BOX_UNITS = 2,
  parameter int SIDE_W    = 42
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          test_valid,
  input  logic [BOX_UNITS-1:0]          test_hit,
  input  logic [SIDE_W-1:0]             test_side,
  input  logic [1:0][447:0]             node_entry,
  input  logic [3:0]                    visit_last,

  output logic [3:0]                    append,
  output logic [7:0]                    append_slot,
  output logic [1:0]                    append_visit,
  output logic                          append_flush,
  output logic [BOX_UNITS-1:0]          leaf_push,
  output logic [BOX_UNITS-1:0][59:0]    leaf_record,
  output logic                          finish_valid,
  output logic [1:0]                    finish_visit,
  output logic [3:0]                    finish_mask,
  output logic                          retire
);

  localparam int PHASES = 4 / BOX_UNITS;

  logic [1:0]   side_phase;
  logic         side_node;
  logic [1:0]   side_visit;
  logic [27:0]  side_ray_id;
  logic [7:0]   side_slot;
  logic         side_last;
  logic         last_phase;
  logic         ray_end;
  logic         visit_end;
  logic [3:0]   internal_hit;
  logic [3:0]   mask_sum;
  logic [3:0]   mask;
  logic [447:0] side_entry;
  logic [BOX_UNITS-1:0]       unit_leaf;
  logic [BOX_UNITS-1:0][31:0] unit_pointer;

  assign side_phase = test_side[1:0];
  assign side_node = test_side[2];
  assign side_visit = test_side[4:3];
  assign side_ray_id = test_side[32:5];
  assign side_slot = test_side[40:33];
  assign side_last = test_side[41];

  assign side_entry = node_entry[side_node];
  assign last_phase = (side_phase == 2'(PHASES - 1));
  assign ray_end = test_valid && last_phase;
  assign visit_end = ray_end && side_last;

  // Child types and pointers of this phase
  always_comb begin
    internal_hit = '0;
    for (int unit = 0; unit < BOX_UNITS; unit++) begin
      logic [1:0] child;
      logic [1:0] child_type;

      child = 2'(side_phase * BOX_UNITS + unit);
      child_type = side_entry[312 + 2 * child +: 2];
      unit_pointer[unit] = side_entry[320 + 32 * child +: 32];
      internal_hit[child] = test_valid && test_hit[unit] && (child_type == 2'd1);
      unit_leaf[unit] = test_valid && test_hit[unit] && (child_type == 2'd2);
    end
  end

  assign mask_sum = mask | internal_hit;

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append <= '0;
      append_flush <= 1'b0;
      leaf_push <= '0;
      finish_valid <= 1'b0;
      retire <= 1'b0;
      mask <= '0;
    end else begin
      append <= visit_last[side_visit] ? 4'd0 : internal_hit;
      append_flush <= visit_end && !visit_last[side_visit];
      leaf_push <= unit_leaf;
      finish_valid <= visit_end;
      retire <= ray_end;
      mask <= visit_end ? 4'd0 : mask_sum;
    end
  end

  always_ff @(posedge clk) begin
    append_slot <= side_slot;
    append_visit <= side_visit;
    finish_visit <= side_visit;
    finish_mask <= mask_sum;
    for (int unit = 0; unit < BOX_UNITS; unit++) begin
      leaf_record[unit] <= {side_ray_id, unit_pointer[unit]};
    end
  end

endmodule
