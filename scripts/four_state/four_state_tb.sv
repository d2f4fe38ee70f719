// =====================================================================
// four_state_tb.sv
// Unknown values at rte_top outputs after reset
// =====================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam int PERIOD = 10;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ray_in_valid;
  logic         ray_in_ready;
  logic [255:0] ray_in_data;
  logic         node_req_valid;
  logic         node_req_ready;
  logic [31:0]  node_req_addr;
  logic         node_rsp_valid;
  logic         node_rsp_ready;
  logic [511:0] node_rsp_data;
  logic         leaf_out_valid;
  logic         leaf_out_ready;
  logic [63:0]  leaf_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rte_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_data    (ray_in_data),
    .node_req_valid (node_req_valid),
    .node_req_ready (node_req_ready),
    .node_req_addr  (node_req_addr),
    .node_rsp_valid (node_rsp_valid),
    .node_rsp_ready (node_rsp_ready),
    .node_rsp_data  (node_rsp_data),
    .leaf_out_valid (leaf_out_valid),
    .leaf_out_ready (leaf_out_ready),
    .leaf_out_data  (leaf_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Settings
  int reset_cycles = 8;
  int idle_cycles  = 300;
  int data_unknown = 1;

  int edge_count     = 0;
  int reset_edge     = -1;
  int release_edge   = -1;
  int checked_cycles = 0;
  int errors         = 0;
  int records        = 0;
  logic [63:0] record_data;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FOUR STATE ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  // ---------------------------------------------------------------------
  // Output checks after each rising edge
  // ---------------------------------------------------------------------

  // Outputs are read 1 ns before the next rising edge, once the state of
  // the edge before has settled.
  always @(posedge clk) begin
    edge_count++;
    if (reset_edge < 0 && rst_n === 1'b0) begin
      reset_edge = edge_count;
    end
    if (reset_edge >= 0 && release_edge < 0 && rst_n === 1'b1) begin
      release_edge = edge_count;
    end
    #(PERIOD - 1);
    if (reset_edge >= 0) begin
      check_outputs();
    end
  end

  task automatic check_outputs();
    int after_release;

    checked_cycles++;
    if ($isunknown(ray_in_ready))   report_error($sformatf("ray_in_ready is %b", ray_in_ready));
    if ($isunknown(node_req_valid)) report_error($sformatf("node_req_valid is %b", node_req_valid));
    if ($isunknown(node_rsp_ready)) report_error($sformatf("node_rsp_ready is %b", node_rsp_ready));
    if ($isunknown(leaf_out_valid)) report_error($sformatf("leaf_out_valid is %b", leaf_out_valid));
    if ($isunknown(scan_out))       report_error($sformatf("scan_out is %b", scan_out));
    if (node_req_valid === 1'b1 && $isunknown(node_req_addr)) begin
      report_error($sformatf("node_req_addr is %h while valid", node_req_addr));
    end
    if (leaf_out_valid === 1'b1 && $isunknown(leaf_out_data)) begin
      report_error($sformatf("leaf_out_data is %h while valid", leaf_out_data));
    end

    // Reset values from the interface's reset section
    after_release = release_edge < 0 ? -1 : edge_count - release_edge;
    if (after_release < 3) begin
      if (ray_in_ready !== 1'b0)   report_error("ray_in_ready is not low in reset");
      if (node_req_valid !== 1'b0) report_error("node_req_valid is not low in reset");
      if (node_rsp_ready !== 1'b0) report_error("node_rsp_ready is not low in reset");
      if (leaf_out_valid !== 1'b0) report_error("leaf_out_valid is not low in reset");
    end else if (after_release == 3) begin
      if (ray_in_ready !== 1'b1) report_error("ray_in_ready is not high in the fourth cycle after reset");
    end
  endtask

  // ---------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------

  task automatic idle_inputs();
    ray_in_valid = 1'b0;
    ray_in_data  = data_unknown ? 'x : '0;
  endtask

  // One ray input record, held until it is accepted
  task automatic send_record(input logic [3:0] code);
    int waited = 0;
    ray_in_valid = 1'b1;
    ray_in_data  = '0;
    ray_in_data[255:252] = code;
    do begin
      @(posedge clk);
      waited++;
    end while (ray_in_ready !== 1'b1 && waited < 100);
    if (waited >= 100) report_error($sformatf("record %0d was not accepted", code));
    #1;
    idle_inputs();
  endtask

  // The next output record, checked for its type
  task automatic expect_record(input logic [3:0] code, input logic [59:0] fields);
    int waited = 0;
    while (!(leaf_out_valid === 1'b1 && leaf_out_ready === 1'b1) && waited < 500) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (waited >= 500) begin
      report_error($sformatf("no output record of type %0d", code));
      return;
    end
    record_data = leaf_out_data;
    records++;
    if (record_data !== {code, fields}) begin
      report_error($sformatf("record %h, expected %h", record_data, {code, fields}));
    end
    @(posedge clk);
    #1;
  endtask

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin end
    if ($value$plusargs("idle_cycles=%d", idle_cycles)) begin end
    if ($value$plusargs("data_unknown=%d", data_unknown)) begin end

    // Every register starts unknown; reset from the first edge
    rst_n          = 1'b0;
    node_req_ready = 1'b1;
    node_rsp_valid = 1'b0;
    node_rsp_data  = data_unknown ? 'x : '0;
    leaf_out_ready = 1'b1;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    idle_inputs();

    repeat (reset_cycles) @(posedge clk);
    #1 rst_n = 1'b1;

    // Idle, then a status request and an empty batch end
    repeat (idle_cycles) @(posedge clk);
    #1;
    send_record(4'd4);
    expect_record(4'd3, 60'd0);
    send_record(4'd3);
    expect_record(4'd2, 60'd0);
    repeat (50) @(posedge clk);
    #(PERIOD / 2);

    $display("FOUR STATE reset %0d cycles, %0d cycles checked, %0d records, %0d errors",
             reset_cycles, checked_cycles, records, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 5000);
    $display("FOUR STATE ERROR watchdog expired");
    $finish;
  end

endmodule
