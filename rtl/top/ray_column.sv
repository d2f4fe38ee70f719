// =====================================================================
// ray_column.sv
// Ray load register for one partition column
// =====================================================================

module ray_column #(
  parameter int PARTS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [PARTS-1:0] load_valid,
  input  logic [7:0]       load_slot,
  input  logic [251:0]     load_data,
  input  logic             batch_start,
  output logic [PARTS-1:0] column_valid,
  output logic [7:0]       column_slot,
  output logic [251:0]     column_data,
  output logic             column_start
);

  // Valid and batch start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
      column_start <= 1'b0;
    end else begin
      column_valid <= load_valid;
      column_start <= batch_start;
    end
  end

  // Ray record, loaded only for this column's partitions
  logic column_clock;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (|load_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_slot <= load_slot;
    column_data <= load_data;
  end

endmodule
