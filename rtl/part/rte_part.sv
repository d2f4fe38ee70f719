// =====================================================================
// rte_part.sv
// Traversal partition of 256 rays
// =====================================================================

module rte_part #(
  parameter int BOX_UNITS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         alarm,
  input  logic         load_valid,
  input  logic [7:0]   load_slot,
  input  logic [251:0] load_data,
  input  logic         batch_start,
  input  logic         offer_valid,
  input  logic [5:0]   offer_entry,
  input  logic [23:0]  offer_children,
  input  logic         offer_last,
  output logic         answer_valid,
  output logic         answer_accept,
  input  logic         decide_valid,
  input  logic         decide_commit,
  input  logic [5:0]   decide_entry,
  input  logic         node_valid,
  input  logic [447:0] node_data,
  output logic         done_valid,
  output logic [3:0]   done_mask,
  output logic         leaf_valid,
  output logic [31:0]  leaf_data,
  input  logic         leaf_credit,
  output logic         leaf_empty
);

  // Queue sizes
  // A ray stays in flight from box setup until its appends reach the
  // queues, 5 + 4 / BOX_UNITS cycles, so 1 + BOX_UNITS rays are in flight
  // when the next one issues at full rate. Each position queue holds one
  // word for each of them, the next ray and the flush, plus two of slack.
  // Each leaf lane holds one record a child for the same rays, plus one
  // ray of slack and six rays of burst. Every partition tests the same
  // node at once, so leaf children can make records eight times faster
  // than the output port takes them, and the burst rays let the next
  // visit issue while the records drain.
  localparam int PHASES      = 4 / BOX_UNITS;
  localparam int PIPE_CYCLES = box_pkg::BOX_SETUP_STAGES + box_pkg::BOX_TEST_STAGES + 1;
  localparam int FLIGHT_MAX  = (PIPE_CYCLES + PHASES - 1) / PHASES + 1;
  localparam int IN_FLIGHT   = FLIGHT_MAX - 1;
  localparam int QUEUE_DEPTH = IN_FLIGHT + 4;
  localparam int LEAF_BURST  = 6;
  localparam int LEAF_DEPTH  = PHASES * (IN_FLIGHT + 2 + LEAF_BURST);
  localparam int LEAF_W      = $clog2(LEAF_DEPTH + 1);
  localparam int SIDE_W      = 42;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // =====================================================================
  // Node buffer
  // =====================================================================

  logic               node_index;
  logic [1:0][447:0]  node_entry;

  node_buf u_node_buf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .node_valid    (node_valid),
    .node_data     (node_data),
    .release_valid (done_valid),
    .write_index   (node_index),
    .entry_data    (node_entry)
  );

  // =====================================================================
  // Control and lists
  // =====================================================================

  logic [5:0]            list_offer_entry;
  logic                  list_offer_has_rays;
  logic [5:0]            list_offer_chunk;
  logic                  list_reservation_held;
  logic                  list_reservation_match;
  logic                  list_allocation_grant;
  logic                  list_reserve;
  logic                  list_retag;
  logic [5:0]            list_decide_entry;
  logic                  list_decide_match;
  logic [3:0][5:0]       list_reservation_chunk;
  logic                  list_install;
  logic [3:0][5:0]       list_install_entry;
  logic                  list_release;
  logic                  list_free_valid;
  logic                  list_free_own;
  logic [5:0]            list_free_entry;
  logic [5:0]            list_free_chunk;
  logic [3:0]            list_free_child;
  logic [3:0][5:0]       list_free_child_entry;
  logic [3:0][5:0]       list_free_child_chunk;
  logic                  list_drop_valid;
  logic [3:0]            list_drop_child;
  logic [3:0][5:0]       list_drop_child_entry;
  logic [3:0][5:0]       list_drop_child_chunk;
  logic                  list_offer_lookup;
  logic [3:0][3:0]       queue_count;
  logic [3:0][3:0]       queue_count_next;
  logic [3:0]            queue_pop;

  logic [3:0]            visit_valid;
  logic [3:0][5:0]       visit_entry;
  logic [3:0][3:0][5:0]  visit_child_entry;
  logic [3:0][3:0][5:0]  visit_child_chunk;
  logic [3:0]            visit_last;
  logic [3:0]            visit_has_node;
  logic [3:0]            visit_node_index;
  logic [3:0]            visit_read_done;
  logic [1:0]            node_visit;

  logic                  read_done_valid;
  logic [1:0]            read_done_visit;
  logic                  finish_valid;
  logic [1:0]            finish_visit;
  logic [3:0]            finish_mask;

  logic                  root_append;
  logic [7:0]            root_slot;
  logic                  root_flush;
  logic [3:0]            append;
  logic [7:0]            append_slot;
  logic [1:0]            append_visit;
  logic                  append_flush;

  logic [5:0]            lookup_entry;
  logic [5:0]            lookup_chunk;
  logic [6:0]            lookup_count;
  logic                  read_request;
  logic [9:0]            read_address;
  logic                  read_grant;
  logic                  read_data_valid;
  logic [31:0]           read_data;

  part_ctrl u_part_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .offer_valid            (offer_valid),
    .offer_entry            (offer_entry),
    .offer_children         (offer_children),
    .offer_last             (offer_last),
    .answer_valid           (answer_valid),
    .answer_accept          (answer_accept),
    .decide_valid           (decide_valid),
    .decide_commit          (decide_commit),
    .decide_entry           (decide_entry),
    .node_valid             (node_valid),
    .node_index             (node_index),
    .node_child_types       ({node_entry[1][319:312], node_entry[0][319:312]}),
    .done_valid             (done_valid),
    .done_mask              (done_mask),
    .list_offer_lookup      (list_offer_lookup),
    .list_offer_entry       (list_offer_entry),
    .list_offer_has_rays    (list_offer_has_rays),
    .list_offer_chunk       (list_offer_chunk),
    .list_reservation_held  (list_reservation_held),
    .list_reservation_match (list_reservation_match),
    .list_allocation_grant  (list_allocation_grant),
    .list_reserve           (list_reserve),
    .list_retag             (list_retag),
    .list_decide_entry      (list_decide_entry),
    .list_decide_match      (list_decide_match),
    .list_reservation_chunk (list_reservation_chunk),
    .list_install           (list_install),
    .list_install_entry     (list_install_entry),
    .list_release           (list_release),
    .list_free_valid        (list_free_valid),
    .list_free_own          (list_free_own),
    .list_free_entry        (list_free_entry),
    .list_free_chunk        (list_free_chunk),
    .list_free_child        (list_free_child),
    .list_free_child_entry  (list_free_child_entry),
    .list_free_child_chunk  (list_free_child_chunk),
    .list_drop_valid        (list_drop_valid),
    .list_drop_child        (list_drop_child),
    .list_drop_child_entry  (list_drop_child_entry),
    .list_drop_child_chunk  (list_drop_child_chunk),
    .queue_count_next       (queue_count_next),
    .queue_pop              (queue_pop),
    .read_done_valid        (read_done_valid),
    .read_done_visit        (read_done_visit),
    .finish_valid           (finish_valid),
    .finish_visit           (finish_visit),
    .finish_mask            (finish_mask),
    .visit_valid            (visit_valid),
    .visit_entry            (visit_entry),
    .visit_child_entry      (visit_child_entry),
    .visit_child_chunk      (visit_child_chunk),
    .visit_last             (visit_last),
    .visit_has_node         (visit_has_node),
    .visit_node_index       (visit_node_index),
    .visit_read_done        (visit_read_done),
    .node_visit             (node_visit)
  );

  list_mgr #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_list_mgr (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .offer_lookup       (list_offer_lookup),
    .offer_entry        (list_offer_entry),
    .offer_has_rays     (list_offer_has_rays),
    .offer_chunk        (list_offer_chunk),
    .reservation_held   (list_reservation_held),
    .reservation_match  (list_reservation_match),
    .allocation_grant   (list_allocation_grant),
    .reserve            (list_reserve),
    .retag              (list_retag),
    .decide_entry       (list_decide_entry),
    .decide_match       (list_decide_match),
    .reservation_chunk  (list_reservation_chunk),
    .install            (list_install),
    .install_entry      (list_install_entry),
    .release_chunks     (list_release),
    .free_valid         (list_free_valid),
    .free_own           (list_free_own),
    .free_entry         (list_free_entry),
    .free_chunk         (list_free_chunk),
    .free_child         (list_free_child),
    .free_child_entry   (list_free_child_entry),
    .free_child_chunk   (list_free_child_chunk),
    .drop_valid         (list_drop_valid),
    .drop_child         (list_drop_child),
    .drop_child_entry   (list_drop_child_entry),
    .drop_child_chunk   (list_drop_child_chunk),
    .root_append        (root_append),
    .root_slot          (root_slot),
    .root_flush         (root_flush),
    .append             (append),
    .append_slot        (append_slot),
    .append_flush       (append_flush),
    .append_chunk       (visit_child_chunk[append_visit]),
    .append_entry       (visit_child_entry[append_visit]),
    .lookup_entry       (lookup_entry),
    .lookup_chunk       (lookup_chunk),
    .lookup_count       (lookup_count),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_data_valid    (read_data_valid),
    .read_data          (read_data),
    .queue_count        (queue_count),
    .queue_count_next   (queue_count_next),
    .queue_pop          (queue_pop)
  );

  // =====================================================================
  // Ray issue
  // =====================================================================

  logic [BOX_UNITS-1:0][LEAF_W-1:0] leaf_count;
  logic               retire;
  logic               setup_valid;
  logic [95:0]        ray_origin;
  logic [95:0]        ray_inv;
  logic [31:0]        ray_tmax;
  logic [95:0]        node_origin;
  logic [23:0]        node_scale;
  logic [SIDE_W-1:0]  setup_side;

  ray_issue #(
    .BOX_UNITS   (BOX_UNITS),
    .SIDE_W      (SIDE_W),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .LEAF_DEPTH  (LEAF_DEPTH),
    .LEAF_W      (LEAF_W),
    .FLIGHT_MAX  (FLIGHT_MAX)
  ) u_ray_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .alarm            (alarm),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_data        (load_data),
    .batch_start      (batch_start),
    .root_append      (root_append),
    .root_slot        (root_slot),
    .root_flush       (root_flush),
    .visit_valid      (visit_valid),
    .visit_entry      (visit_entry),
    .visit_has_node   (visit_has_node),
    .visit_node_index (visit_node_index),
    .visit_read_done  (visit_read_done),
    .node_valid       (node_valid),
    .node_index       (node_index),
    .node_fields      (node_data[119:0]),
    .node_visit       (node_visit),
    .read_done_valid  (read_done_valid),
    .read_done_visit  (read_done_visit),
    .lookup_busy      (list_offer_lookup),
    .lookup_entry     (lookup_entry),
    .lookup_chunk     (lookup_chunk),
    .lookup_count     (lookup_count),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .queue_count      (queue_count),
    .leaf_count       (leaf_count),
    .retire           (retire),
    .node_entry       (node_entry),
    .setup_valid      (setup_valid),
    .ray_origin       (ray_origin),
    .ray_inv          (ray_inv),
    .ray_tmax         (ray_tmax),
    .node_origin      (node_origin),
    .node_scale       (node_scale),
    .setup_side       (setup_side)
  );

  // =====================================================================
  // Box setup and box tests
  // =====================================================================

  logic               bounds_valid;
  logic [59:0]        off_lo;
  logic [59:0]        off_hi;
  logic [59:0]        sc_lo;
  logic [59:0]        sc_hi;
  logic [2:0]         inf;
  logic [2:0]         neg;
  logic [19:0]        tmax_hi;
  logic [SIDE_W-1:0]  bounds_side;

  box_setup #(
    .SIDE_W (SIDE_W)
  ) u_box_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (setup_valid),
    .ray_origin  (ray_origin),
    .ray_inv     (ray_inv),
    .ray_tmax    (ray_tmax),
    .node_origin (node_origin),
    .node_scale  (node_scale),
    .in_side     (setup_side),
    .out_valid   (bounds_valid),
    .off_lo      (off_lo),
    .off_hi      (off_hi),
    .sc_lo       (sc_lo),
    .sc_hi       (sc_hi),
    .inf         (inf),
    .neg         (neg),
    .tmax_hi     (tmax_hi),
    .out_side    (bounds_side)
  );

  logic [447:0]       bounds_entry;

  // Child planes and types, selected one stage ahead
  // The entry and child select feeds the plane multipliers of the first
  // test stage, so it is registered beside box setup's second stage from
  // the phase and node entry of its first.
  logic [1:0] select_phase;
  logic       select_node;

  always_ff @(posedge clk) begin
    select_phase <= setup_side[1:0];
    select_node <= setup_side[2];
  end

  assign bounds_entry = node_entry[select_node];

  logic [BOX_UNITS-1:0]  test_valid;
  logic [BOX_UNITS-1:0]  test_hit;
  logic [SIDE_W-1:0]     test_side;

  // Unit u tests child phase * BOX_UNITS + u, and unit 0 carries the side data
  for (genvar unit = 0; unit < BOX_UNITS; unit++) begin : g_unit
    logic [1:0]  child;
    logic [47:0] planes;
    logic [1:0]  ctype;

    assign child = 2'(select_phase * BOX_UNITS + unit);

    always_ff @(posedge clk) begin
      planes <= bounds_entry[120 + 48 * child +: 48];
      ctype <= bounds_entry[312 + 2 * child +: 2];
    end

    if (unit == 0) begin : g_side
      box_test #(
        .SIDE_W (SIDE_W)
      ) u_box_test (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (bounds_valid),
        .off_lo    (off_lo),
        .off_hi    (off_hi),
        .sc_lo     (sc_lo),
        .sc_hi     (sc_hi),
        .inf       (inf),
        .neg       (neg),
        .tmax_hi   (tmax_hi),
        .planes    (planes),
        .ctype     (ctype),
        .in_side   (bounds_side),
        .out_valid (test_valid[unit]),
        .hit       (test_hit[unit]),
        .out_side  (test_side)
      );
    end else begin : g_plain
      logic plain_side;

      box_test #(
        .SIDE_W (1)
      ) u_box_test (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (bounds_valid),
        .off_lo    (off_lo),
        .off_hi    (off_hi),
        .sc_lo     (sc_lo),
        .sc_hi     (sc_hi),
        .inf       (inf),
        .neg       (neg),
        .tmax_hi   (tmax_hi),
        .planes    (planes),
        .ctype     (ctype),
        .in_side   (1'b0),
        .out_valid (test_valid[unit]),
        .hit       (test_hit[unit]),
        .out_side  (plain_side)
      );
    end
  end

  // =====================================================================
  // Hit routing and leaf link
  // =====================================================================

  logic [BOX_UNITS-1:0]        leaf_push;
  logic [BOX_UNITS-1:0][59:0]  leaf_record;

  hit_route #(
    .BOX_UNITS (BOX_UNITS),
    .SIDE_W    (SIDE_W)
  ) u_hit_route (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_valid   (test_valid[0]),
    .test_hit     (test_hit),
    .test_side    (test_side),
    .node_entry   (node_entry),
    .visit_last   (visit_last),
    .append       (append),
    .append_slot  (append_slot),
    .append_visit (append_visit),
    .append_flush (append_flush),
    .leaf_push    (leaf_push),
    .leaf_record  (leaf_record),
    .finish_valid (finish_valid),
    .finish_visit (finish_visit),
    .finish_mask  (finish_mask),
    .retire       (retire)
  );

  leaf_fifo #(
    .BOX_UNITS (BOX_UNITS),
    .DEPTH     (LEAF_DEPTH),
    .COUNT_W   (LEAF_W)
  ) u_leaf_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (leaf_push),
    .record      (leaf_record),
    .leaf_credit (leaf_credit),
    .leaf_valid  (leaf_valid),
    .leaf_data   (leaf_data),
    .leaf_empty  (leaf_empty),
    .count       (leaf_count)
  );

endmodule
