// =====================================================================
// rte_top.sv
// Ray traversal engine top level
// =====================================================================

module rte_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [255:0] ray_in_data,
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,
  input  logic         node_rsp_valid,
  output logic         node_rsp_ready,
  input  logic [511:0] node_rsp_data,
  output logic         leaf_out_valid,
  input  logic         leaf_out_ready,
  output logic [63:0]  leaf_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset pipeline
  logic reset_stage1;
  logic reset_stage2;
  logic reset_stage3;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
    reset_stage3 <= reset_stage2;
  end

  // Copies of stage 1 that gate the ready and valid outputs of the ray
  // port and the node ports, so that the gate's register stands beside
  // its port instead of at the middle of the unit reset registers. They
  // equal stage 1, so each process is kept, or synthesis would merge them.
  logic reset_stage1_intake;
  logic reset_stage1_fetch;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_stage1_intake <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_stage1_fetch <= rst_n;
  end

  // Unit resets
  // Each unit has its own reset register, loaded with stage 1 AND stage 2,
  // so that its wide fan-out starts beside the unit. A unit is in reset
  // while stage 2 or stage 3 is low and leaves it at the edge where the
  // partitions do. The copies are equal, so each process is kept, or
  // synthesis would merge them into one register.
  logic reset_config_n;
  logic reset_intake_n;
  logic reset_sensor_n;
  logic reset_sched_n;
  logic reset_fetch_n;
  logic reset_leaf_column0_n;
  logic reset_leaf_column1_n;
  logic reset_leaf_column2_n;
  logic reset_leaf_records_n;
  logic reset_leaf_final_n;
  logic reset_port_n;
  logic reset_column0_n;
  logic reset_column1_n;
  logic reset_column2_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_config_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_intake_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_sensor_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_sched_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_fetch_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_leaf_column0_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_leaf_column1_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_leaf_column2_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_leaf_records_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_leaf_final_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_port_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_column0_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_column1_n <= reset_stage1 & reset_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_column2_n <= reset_stage1 & reset_stage2;
  end

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Configuration
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] root_pointer;
  logic [2:0]  max_visits;
  logic        sensor_enable;
  logic [7:0]  sensor_trim;
  logic [5:0]  sensor_threshold;

  cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (reset_config_n),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .root_pointer     (root_pointer),
    .max_visits       (max_visits),
    .sensor_enable    (sensor_enable),
    .sensor_trim      (sensor_trim),
    .sensor_threshold (sensor_threshold)
  );

  // Ray intake
  logic [7:0]   load_valid;
  logic [7:0]   load_slot;
  logic [251:0] load_data;
  logic         batch_start;
  logic         status_request;
  logic         status_busy;
  logic         empty_batch;
  logic [11:0]  batch_rays;
  logic         batch_done_sent;

  ray_intake u_ray_intake (
    .clk             (clk),
    .rst_n           (reset_intake_n),
    .reset_stage1    (reset_stage1_intake),
    .scan_en         (scan_en),
    .ray_in_valid    (ray_in_valid),
    .ray_in_ready    (ray_in_ready),
    .ray_in_data     (ray_in_data),
    .status_busy     (status_busy),
    .batch_done_sent (batch_done_sent),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_data       (load_data),
    .batch_start     (batch_start),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .status_request  (status_request),
    .empty_batch     (empty_batch),
    .batch_rays      (batch_rays)
  );

  // Sensor
  logic        pin_enable;
  logic [7:0]  pin_trim;
  logic [5:0]  pin_threshold;
  logic [9:0]  pin_temperature;
  logic [5:0]  pin_droop;
  logic        pin_alarm;
  logic [7:0]  alarm;
  logic        status_valid;
  logic [63:0] status_record;
  logic        status_taken;

  rte_sensor u_sensor (
    .clk         (clk),
    .en          (pin_enable),
    .trim        (pin_trim),
    .threshold   (pin_threshold),
    .temperature (pin_temperature),
    .droop       (pin_droop),
    .alarm       (pin_alarm)
  );

  sensor_if u_sensor_if (
    .clk              (clk),
    .rst_n            (reset_sensor_n),
    .scan_mode        (scan_mode),
    .sensor_enable    (sensor_enable),
    .sensor_trim      (sensor_trim),
    .sensor_threshold (sensor_threshold),
    .pin_enable       (pin_enable),
    .pin_trim         (pin_trim),
    .pin_threshold    (pin_threshold),
    .pin_temperature  (pin_temperature),
    .pin_droop        (pin_droop),
    .pin_alarm        (pin_alarm),
    .alarm            (alarm),
    .status_request   (status_request),
    .status_taken     (status_taken),
    .status_valid     (status_valid),
    .status_record    (status_record),
    .status_busy      (status_busy)
  );

  // Level scheduler
  logic        traversal_done;
  logic        batch_closed;
  logic        offer_valid;
  logic [5:0]  offer_entry;
  logic [23:0] offer_children;
  logic        offer_last;
  logic        decide_valid;
  logic        decide_commit;
  logic [5:0]  decide_entry;
  logic [7:0]  part_answer_valid;
  logic [7:0]  part_answer_accept;
  logic [7:0]  part_done_valid;
  logic [3:0]  part_done_mask [8];
  logic [7:0]  done_valid;
  logic        commit_valid;
  logic [31:0] commit_pointer;
  logic        complete;
  logic [7:0]  head_child_types;
  logic [127:0] head_child_pointers;
  logic        error_valid;
  logic [31:0] error_pointer;
  logic        error_taken;
  logic [1:0]        copy_valid;
  logic [1:0][447:0] copy_data;

  level_sched u_level_sched (
    .clk                 (clk),
    .rst_n               (reset_sched_n),
    .scan_en             (scan_en),
    .batch_start         (batch_start),
    .batch_rays          (batch_rays),
    .root_pointer        (root_pointer),
    .max_visits          (max_visits),
    .batch_closed        (batch_closed),
    .traversal_done      (traversal_done),
    .offer_valid         (offer_valid),
    .offer_entry         (offer_entry),
    .offer_children      (offer_children),
    .offer_last          (offer_last),
    .decide_valid        (decide_valid),
    .decide_commit       (decide_commit),
    .decide_entry        (decide_entry),
    .part_answer_valid   (part_answer_valid),
    .part_answer_accept  (part_answer_accept),
    .part_done_valid     (part_done_valid),
    .part_done_mask      (part_done_mask),
    .done_valid          (done_valid),
    .commit_valid        (commit_valid),
    .commit_pointer      (commit_pointer),
    .complete            (complete),
    .head_child_types    (head_child_types),
    .head_child_pointers (head_child_pointers),
    .arrive_valid        (copy_valid[1]),
    .arrive_types        (copy_data[1][319:312]),
    .error_valid         (error_valid),
    .error_pointer       (error_pointer),
    .error_taken         (error_taken)
  );

  // Node fetch and broadcast
  logic [7:0]        part_node_valid;
  logic [7:0][447:0] part_node_data;

  node_fetch u_node_fetch (
    .clk                 (clk),
    .rst_n               (reset_fetch_n),
    .reset_stage1        (reset_stage1_fetch),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid),
    .commit_pointer      (commit_pointer),
    .complete            (complete),
    .done_valid          (done_valid),
    .node_req_valid      (node_req_valid),
    .node_req_ready      (node_req_ready),
    .node_req_addr       (node_req_addr),
    .node_rsp_valid      (node_rsp_valid),
    .node_rsp_ready      (node_rsp_ready),
    .node_rsp_data       (node_rsp_data),
    .copy_valid          (copy_valid),
    .copy_data           (copy_data),
    .head_child_types    (head_child_types),
    .head_child_pointers (head_child_pointers)
  );

  node_bcast u_node_bcast (
    .copy_valid      (copy_valid),
    .copy_data       (copy_data),
    .part_node_valid (part_node_valid),
    .part_node_data  (part_node_data)
  );

  // Leaf arbiters
  logic [7:0]  part_leaf_valid;
  logic [31:0] part_leaf_data [8];
  logic [7:0]  part_leaf_empty;
  logic [7:0]  leaf_credit;

  logic        port_push;
  logic [63:0] port_data;
  logic        port_credit;

  leaf_arb u_leaf_arb (
    .clk             (clk),
    .column_rst_n    ({reset_leaf_column2_n, reset_leaf_column1_n, reset_leaf_column0_n}),
    .records_rst_n   (reset_leaf_records_n),
    .final_rst_n     (reset_leaf_final_n),
    .scan_en         (scan_en),
    .part_leaf_valid (part_leaf_valid),
    .part_leaf_data  (part_leaf_data),
    .part_leaf_empty (part_leaf_empty),
    .leaf_credit     (leaf_credit),
    .port_push       (port_push),
    .port_data       (port_data),
    .port_credit     (port_credit),
    .error_valid     (error_valid),
    .error_pointer   (error_pointer),
    .error_taken     (error_taken),
    .status_valid    (status_valid),
    .status_record   (status_record),
    .status_taken    (status_taken),
    .empty_batch     (empty_batch),
    .traversal_done  (traversal_done),
    .batch_rays      (batch_rays),
    .batch_closed    (batch_closed)
  );

  // Leaf port FIFO beside the west-edge port
  leaf_port u_leaf_port (
    .clk             (clk),
    .rst_n           (reset_port_n),
    .reset_request_n (rst_n),
    .scan_en         (scan_en),
    .push            (port_push),
    .push_data       (port_data),
    .credit          (port_credit),
    .leaf_out_valid  (leaf_out_valid),
    .leaf_out_ready  (leaf_out_ready),
    .leaf_out_data   (leaf_out_data),
    .batch_done_sent (batch_done_sent)
  );

  // Ray load registers, one set a partition column, so that the ray
  // load bus reaches every partition within a cycle. The batch start
  // takes the same register, so that each partition sees its last ray
  // and the start in the same order as at the intake.
  logic [2:0]   column_valid [3];
  logic [7:0]   column_slot [3];
  logic [251:0] column_data [3];
  logic         column_start [3];

  ray_column #(.PARTS(3)) u_ray_column0 (
    .clk          (clk),
    .rst_n        (reset_column0_n),
    .scan_en      (scan_en),
    .load_valid   ({load_valid[6], load_valid[3], load_valid[0]}),
    .load_slot    (load_slot),
    .load_data    (load_data),
    .batch_start  (batch_start),
    .column_valid (column_valid[0]),
    .column_slot  (column_slot[0]),
    .column_data  (column_data[0]),
    .column_start (column_start[0])
  );

  ray_column #(.PARTS(3)) u_ray_column1 (
    .clk          (clk),
    .rst_n        (reset_column1_n),
    .scan_en      (scan_en),
    .load_valid   ({load_valid[7], load_valid[4], load_valid[1]}),
    .load_slot    (load_slot),
    .load_data    (load_data),
    .batch_start  (batch_start),
    .column_valid (column_valid[1]),
    .column_slot  (column_slot[1]),
    .column_data  (column_data[1]),
    .column_start (column_start[1])
  );

  ray_column #(.PARTS(2)) u_ray_column2 (
    .clk          (clk),
    .rst_n        (reset_column2_n),
    .scan_en      (scan_en),
    .load_valid   ({load_valid[5], load_valid[2]}),
    .load_slot    (load_slot),
    .load_data    (load_data),
    .batch_start  (batch_start),
    .column_valid (column_valid[2][1:0]),
    .column_slot  (column_slot[2]),
    .column_data  (column_data[2]),
    .column_start (column_start[2])
  );

  assign column_valid[2][2] = 1'b0;

  // Partitions
  logic [3:0] part_scan_out [8];

  rte_part u_part0 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[0]),
    .alarm          (alarm[0]),
    .load_valid     (column_valid[0][0]),
    .load_slot      (column_slot[0]),
    .load_data      (column_data[0]),
    .batch_start    (column_start[0]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[0]),
    .answer_accept  (part_answer_accept[0]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[0]),
    .node_data      (part_node_data[0]),
    .done_valid     (part_done_valid[0]),
    .done_mask      (part_done_mask[0]),
    .leaf_valid     (part_leaf_valid[0]),
    .leaf_data      (part_leaf_data[0]),
    .leaf_credit    (leaf_credit[0]),
    .leaf_empty     (part_leaf_empty[0])
  );

  rte_part u_part1 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[1]),
    .alarm          (alarm[1]),
    .load_valid     (column_valid[1][0]),
    .load_slot      (column_slot[1]),
    .load_data      (column_data[1]),
    .batch_start    (column_start[1]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[1]),
    .answer_accept  (part_answer_accept[1]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[1]),
    .node_data      (part_node_data[1]),
    .done_valid     (part_done_valid[1]),
    .done_mask      (part_done_mask[1]),
    .leaf_valid     (part_leaf_valid[1]),
    .leaf_data      (part_leaf_data[1]),
    .leaf_credit    (leaf_credit[1]),
    .leaf_empty     (part_leaf_empty[1])
  );

  rte_part u_part2 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[2]),
    .alarm          (alarm[2]),
    .load_valid     (column_valid[2][0]),
    .load_slot      (column_slot[2]),
    .load_data      (column_data[2]),
    .batch_start    (column_start[2]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[2]),
    .answer_accept  (part_answer_accept[2]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[2]),
    .node_data      (part_node_data[2]),
    .done_valid     (part_done_valid[2]),
    .done_mask      (part_done_mask[2]),
    .leaf_valid     (part_leaf_valid[2]),
    .leaf_data      (part_leaf_data[2]),
    .leaf_credit    (leaf_credit[2]),
    .leaf_empty     (part_leaf_empty[2])
  );

  rte_part u_part3 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[3]),
    .alarm          (alarm[3]),
    .load_valid     (column_valid[0][1]),
    .load_slot      (column_slot[0]),
    .load_data      (column_data[0]),
    .batch_start    (column_start[0]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[3]),
    .answer_accept  (part_answer_accept[3]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[3]),
    .node_data      (part_node_data[3]),
    .done_valid     (part_done_valid[3]),
    .done_mask      (part_done_mask[3]),
    .leaf_valid     (part_leaf_valid[3]),
    .leaf_data      (part_leaf_data[3]),
    .leaf_credit    (leaf_credit[3]),
    .leaf_empty     (part_leaf_empty[3])
  );

  rte_part u_part4 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[4]),
    .alarm          (alarm[4]),
    .load_valid     (column_valid[1][1]),
    .load_slot      (column_slot[1]),
    .load_data      (column_data[1]),
    .batch_start    (column_start[1]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[4]),
    .answer_accept  (part_answer_accept[4]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[4]),
    .node_data      (part_node_data[4]),
    .done_valid     (part_done_valid[4]),
    .done_mask      (part_done_mask[4]),
    .leaf_valid     (part_leaf_valid[4]),
    .leaf_data      (part_leaf_data[4]),
    .leaf_credit    (leaf_credit[4]),
    .leaf_empty     (part_leaf_empty[4])
  );

  rte_part u_part5 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[5]),
    .alarm          (alarm[5]),
    .load_valid     (column_valid[2][1]),
    .load_slot      (column_slot[2]),
    .load_data      (column_data[2]),
    .batch_start    (column_start[2]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[5]),
    .answer_accept  (part_answer_accept[5]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[5]),
    .node_data      (part_node_data[5]),
    .done_valid     (part_done_valid[5]),
    .done_mask      (part_done_mask[5]),
    .leaf_valid     (part_leaf_valid[5]),
    .leaf_data      (part_leaf_data[5]),
    .leaf_credit    (leaf_credit[5]),
    .leaf_empty     (part_leaf_empty[5])
  );

  rte_part u_part6 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[6]),
    .alarm          (alarm[6]),
    .load_valid     (column_valid[0][2]),
    .load_slot      (column_slot[0]),
    .load_data      (column_data[0]),
    .batch_start    (column_start[0]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[6]),
    .answer_accept  (part_answer_accept[6]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[6]),
    .node_data      (part_node_data[6]),
    .done_valid     (part_done_valid[6]),
    .done_mask      (part_done_mask[6]),
    .leaf_valid     (part_leaf_valid[6]),
    .leaf_data      (part_leaf_data[6]),
    .leaf_credit    (leaf_credit[6]),
    .leaf_empty     (part_leaf_empty[6])
  );

  rte_part u_part7 (
    .clk            (clk),
    .rst_n          (reset_stage3),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (part_scan_out[7]),
    .alarm          (alarm[7]),
    .load_valid     (column_valid[1][2]),
    .load_slot      (column_slot[1]),
    .load_data      (column_data[1]),
    .batch_start    (column_start[1]),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_children (offer_children),
    .offer_last     (offer_last),
    .answer_valid   (part_answer_valid[7]),
    .answer_accept  (part_answer_accept[7]),
    .decide_valid   (decide_valid),
    .decide_commit  (decide_commit),
    .decide_entry   (decide_entry),
    .node_valid     (part_node_valid[7]),
    .node_data      (part_node_data[7]),
    .done_valid     (part_done_valid[7]),
    .done_mask      (part_done_mask[7]),
    .leaf_valid     (part_leaf_valid[7]),
    .leaf_data      (part_leaf_data[7]),
    .leaf_credit    (leaf_credit[7]),
    .leaf_empty     (part_leaf_empty[7])
  );

endmodule
