// =====================================================================
// leaf_arb.sv
// Leaf record arbiters of the columns and the port
// =====================================================================

// Partition p sends its leaf link to column p mod 3, whose arbiter stands
// in that column's channel. The final arbiter stands beside the west-edge
// port, and the record queue beside the level scheduler.
module leaf_arb (
  input  logic        clk,
  input  logic [2:0]  column_rst_n,
  input  logic        records_rst_n,
  input  logic        final_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  part_leaf_valid,
  input  logic [31:0] part_leaf_data [8],
  input  logic [7:0]  part_leaf_empty,
  output logic [7:0]  leaf_credit,
  output logic        port_push,
  output logic [63:0] port_data,
  input  logic        port_credit,
  input  logic        error_valid,
  input  logic [31:0] error_pointer,
  output logic        error_taken,
  input  logic        status_valid,
  input  logic [63:0] status_record,
  output logic        status_taken,
  input  logic        empty_batch,
  input  logic        traversal_done,
  input  logic [11:0] batch_rays,
  output logic        batch_closed
);

  localparam logic [3:0] TYPE_DONE = 4'd2;

  // Column arbiters
  logic [2:0]  column_push;
  logic [59:0] column_record [3];
  logic [2:0]  column_credit;
  logic [2:0]  column_idle;

  logic [31:0] column0_data [3];
  logic [31:0] column1_data [3];
  logic [31:0] column2_data [2];

  assign column0_data[0] = part_leaf_data[0];
  assign column0_data[1] = part_leaf_data[3];
  assign column0_data[2] = part_leaf_data[6];
  assign column1_data[0] = part_leaf_data[1];
  assign column1_data[1] = part_leaf_data[4];
  assign column1_data[2] = part_leaf_data[7];
  assign column2_data[0] = part_leaf_data[2];
  assign column2_data[1] = part_leaf_data[5];

  leaf_column #(.PARTS(3)) u_column0 (
    .clk             (clk),
    .rst_n           (column_rst_n[0]),
    .scan_en         (scan_en),
    .part_leaf_valid ({part_leaf_valid[6], part_leaf_valid[3], part_leaf_valid[0]}),
    .part_leaf_data  (column0_data),
    .part_leaf_empty ({part_leaf_empty[6], part_leaf_empty[3], part_leaf_empty[0]}),
    .leaf_credit     ({leaf_credit[6], leaf_credit[3], leaf_credit[0]}),
    .push            (column_push[0]),
    .push_record     (column_record[0]),
    .push_credit     (column_credit[0]),
    .idle            (column_idle[0])
  );

  leaf_column #(.PARTS(3)) u_column1 (
    .clk             (clk),
    .rst_n           (column_rst_n[1]),
    .scan_en         (scan_en),
    .part_leaf_valid ({part_leaf_valid[7], part_leaf_valid[4], part_leaf_valid[1]}),
    .part_leaf_data  (column1_data),
    .part_leaf_empty ({part_leaf_empty[7], part_leaf_empty[4], part_leaf_empty[1]}),
    .leaf_credit     ({leaf_credit[7], leaf_credit[4], leaf_credit[1]}),
    .push            (column_push[1]),
    .push_record     (column_record[1]),
    .push_credit     (column_credit[1]),
    .idle            (column_idle[1])
  );

  leaf_column #(.PARTS(2)) u_column2 (
    .clk             (clk),
    .rst_n           (column_rst_n[2]),
    .scan_en         (scan_en),
    .part_leaf_valid ({part_leaf_valid[5], part_leaf_valid[2]}),
    .part_leaf_data  (column2_data),
    .part_leaf_empty ({part_leaf_empty[5], part_leaf_empty[2]}),
    .leaf_credit     ({leaf_credit[5], leaf_credit[2]}),
    .push            (column_push[2]),
    .push_record     (column_record[2]),
    .push_credit     (column_credit[2]),
    .idle            (column_idle[2])
  );

  // Own record queue
  logic        records_push;
  logic [47:0] records_record;
  logic        records_credit;

  leaf_records u_records (
    .clk            (clk),
    .rst_n          (records_rst_n),
    .error_valid    (error_valid),
    .error_pointer  (error_pointer),
    .error_taken    (error_taken),
    .status_valid   (status_valid),
    .status_record  (status_record),
    .status_taken   (status_taken),
    .empty_batch    (empty_batch),
    .traversal_done (traversal_done),
    .batch_rays     (batch_rays),
    .batch_closed   (batch_closed),
    .push           (records_push),
    .push_record    (records_record),
    .push_credit    (records_credit)
  );

  // Final arbiter
  leaf_final u_final (
    .clk            (clk),
    .rst_n          (final_rst_n),
    .column_push    (column_push),
    .column_record  (column_record),
    .column_credit  (column_credit),
    .column_idle    (column_idle),
    .records_push   (records_push),
    .records_record (records_record),
    .records_credit (records_credit),
    .port_push      (port_push),
    .port_data      (port_data),
    .port_credit    (port_credit)
  );

  // The checks act once this unit has seen its reset: from a random
  // start state the registers hold nothing of the design yet.
  // The flag has no load outside the checks, so synthesis, which drops
  // the checks, drops it too.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!final_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Batch-done check on the columns' present state
  always_ff @(posedge clk) begin
    if (checks_armed && final_rst_n) begin
      assert (!(port_push && port_data[63:60] == TYPE_DONE) || &column_idle) else $error("leaf_arb: batch done with a leaf link busy");
    end
  end

endmodule
