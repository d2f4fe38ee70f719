// =====================================================================
// rte_check_pkg.sv
// Scoreboard of rte_top output records and requests
// =====================================================================

package rte_check_pkg;

  import rte_model_pkg::*;

  // Leaf records, node requests and batch-done records may still leave
  // this long after the alarm rises. Rays issued before the stall finish,
  // and a visit whose rays were all issued completes and has its children
  // requested.
  localparam int ALARM_DRAIN_CYCLES = 1000;

  class rte_scoreboard;

    // ===================================================================
    // Results
    // ===================================================================

    int     errors = 0;
    longint checks = 0;
    longint cycle  = 0;

    function void fail(string message);
      errors = errors + 1;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    function void check(logic condition, string message);
      checks = checks + 1;
      if (!condition) begin
        fail(message);
      end
    endfunction

    // ===================================================================
    // Expectations
    // ===================================================================

    typedef struct packed {
      logic [63:0] record;
      int          batches_before;
    } status_expect_t;

    rte_batch       batches [$];
    status_expect_t statuses [$];
    int unsigned    credits [logic [31:0]];

    int     batches_done     = 0;
    int     batches_started  = 0;
    int     outstanding      = 0;
    int     outstanding_peak = 0;
    longint first_request    = -1;
    longint last_activity    = 0;
    longint leaf_hits_seen   = 0;
    longint requests_seen    = 0;
    int     requests_left    = 0;
    int     leaves_left      = 0;

    // Throughput of the batches in the measured phase
    logic   measuring        = 1'b0;
    longint measured_tests   = 0;
    longint measured_cycles  = 0;
    longint measured_leaves  = 0;

    // Tests and cycles of every batch with rays, in completion order
    longint batch_tests [$];
    longint batch_cycles [$];

    // Register shadows as the engine should hold them
    logic [31:0] shadow_root       = 32'd0;
    int unsigned shadow_batch_size = 2048;
    int unsigned shadow_max_visits = 4;
    logic        shadow_enable     = 1'b0;
    logic [7:0]  shadow_trim       = 8'h80;
    logic [5:0]  shadow_threshold  = 6'h20;
    logic [255:0] loaded_rays [$];

    // Droop alarm window
    logic   alarm_held       = 1'b0;
    longint alarm_since      = 0;
    longint leaves_in_quiet  = 0;

    // One flag for each open batch, set when the batch started while the
    // alarm was high. No ray of such a batch can be issued before the
    // alarm falls, so only its root visits may be requested.
    logic   started_under_alarm [$];

    function void alarm_change(logic raised);
      alarm_held = raised;
      if (raised) begin
        alarm_since = cycle;
      end else begin
        foreach (started_under_alarm[b]) begin
          started_under_alarm[b] = 1'b0;
        end
      end
    endfunction

    function void reset_shadows();
      shadow_root = 32'd0;
      shadow_batch_size = 2048;
      shadow_max_visits = 4;
      shadow_enable = 1'b0;
      shadow_trim = 8'h80;
      shadow_threshold = 6'h20;
      loaded_rays.delete();
    endfunction

    function void give_credit(logic [31:0] pointer, int unsigned count);
      if (credits.exists(pointer)) begin
        credits[pointer] = credits[pointer] + count;
      end else begin
        credits[pointer] = count;
      end
    endfunction

    // A batch starts with the record just transferred
    function void start_batch();
      rte_batch batch;
      batch = model_batch(shadow_root, shadow_max_visits, loaded_rays);
      batches.push_back(batch);
      started_under_alarm.push_back(alarm_held);
      batches_started = batches_started + 1;
      if (batch.ray_count > 0) begin
        give_credit(shadow_root, (batch.ray_count + 511) / 512);
      end
      requests_left = batch.request_total;
      leaves_left = batch.leaf_count;
      first_request = -1;
      loaded_rays.delete();
    endfunction

    function logic [63:0] status_record();
      logic [5:0] droop;
      logic [9:0] temperature;
      droop = shadow_enable ? sensor_stim_pkg::droop_code : 6'd0;
      temperature = shadow_enable ? sensor_stim_pkg::temperature_code : 10'd0;
      return {4'h3, 42'd0, shadow_enable, shadow_enable && droop >= shadow_threshold, droop, temperature};
    endfunction

    // Intake of one transferred record, as the interface defines it
    function void accept_record(logic [255:0] record);
      status_expect_t status;
      case (record[255:252])
        4'h1: begin
          loaded_rays.push_back(record);
          if (loaded_rays.size() == shadow_batch_size) begin
            start_batch();
          end
        end
        4'h2: begin
          case (record[39:32])
            8'h00: shadow_root = record[31:0];
            8'h01: shadow_batch_size = batch_size_value(record[31:0]);
            8'h02: shadow_max_visits = max_visits_value(record[31:0]);
            8'h03: begin
              shadow_enable = record[0];
              shadow_trim = record[15:8];
              shadow_threshold = record[21:16];
            end
            default: ;
          endcase
        end
        4'h3: start_batch();
        4'h4: begin
          status.record = status_record();
          status.batches_before = batches_started;
          statuses.push_back(status);
        end
        default: ;
      endcase
    endfunction

    function void missing_records(rte_batch batch);
      int shown;
      shown = 0;
      foreach (batch.leaf_records[record]) begin
        if (batch.leaf_records[record] != 0) begin
          if (shown < 4) begin
            fail($sformatf("leaf record %h missing %0d times at batch-done", record, batch.leaf_records[record]));
          end
          shown = shown + 1;
        end
      end
      foreach (batch.depth_records[record]) begin
        if (batch.depth_records[record] != 0) begin
          fail($sformatf("depth error record %h missing at batch-done", record));
        end
      end
      foreach (batch.requests[pointer]) begin
        if (batch.requests[pointer] != 0) begin
          if (shown < 8) begin
            fail($sformatf("node request %h missing %0d times at batch-done", pointer, batch.requests[pointer]));
          end
          shown = shown + 1;
        end
      end
      check(shown == 0, $sformatf("%0d records or requests of the batch missing", shown));
    endfunction

    function void output_record(logic [63:0] record);
      rte_batch batch;
      status_expect_t status;
      longint cycle_count;
      last_activity = cycle;
      case (record[63:60])
        4'h1: begin
          leaf_hits_seen = leaf_hits_seen + 1;
          if (alarm_held && cycle > alarm_since + ALARM_DRAIN_CYCLES) begin
            leaves_in_quiet = leaves_in_quiet + 1;
            fail($sformatf("leaf record %h %0d cycles after the alarm rose", record, cycle - alarm_since));
          end
          if (alarm_held && started_under_alarm.size() > 0 && started_under_alarm[0]) begin
            fail($sformatf("leaf record %h of a batch that started under the alarm", record));
          end
          if (batches.size() == 0) begin
            fail($sformatf("leaf record %h with no batch in progress", record));
          end else if (batches[0].leaf_records.exists(record) && batches[0].leaf_records[record] != 0) begin
            batches[0].leaf_records[record] = batches[0].leaf_records[record] - 1;
            leaves_left = leaves_left - 1;
            checks = checks + 1;
          end else begin
            fail($sformatf("unexpected leaf record %h", record));
          end
        end
        4'h5: begin
          if (batches.size() == 0) begin
            fail($sformatf("depth error record %h with no batch in progress", record));
          end else if (batches[0].depth_records.exists(record) && batches[0].depth_records[record] != 0) begin
            batches[0].depth_records[record] = batches[0].depth_records[record] - 1;
            checks = checks + 1;
          end else begin
            fail($sformatf("unexpected depth error record %h", record));
          end
        end
        4'h2: begin
          if (batches.size() == 0) begin
            fail($sformatf("batch-done record %h with no batch in progress", record));
          end else begin
            batch = batches.pop_front();
            if (alarm_held && batch.ray_count > 0 &&
                (started_under_alarm[0] || cycle > alarm_since + ALARM_DRAIN_CYCLES)) begin
              fail($sformatf("batch-done record %h %0d cycles after the alarm rose", record, cycle - alarm_since));
            end
            void'(started_under_alarm.pop_front());
            check(record == {4'h2, 16'd0, 12'(batch.ray_count), batch.leaf_count},
                  $sformatf("batch-done record %h, expected %0d rays and %0d leaf records", record, batch.ray_count,
                            batch.leaf_count));
            missing_records(batch);
            batches_done = batches_done + 1;
            if (batch.ray_count > 0) begin
              cycle_count = first_request < 0 ? 0 : cycle - first_request;
              batch_tests.push_back(longint'(batch.tests));
              batch_cycles.push_back(cycle_count);
              if (measuring) begin
                measured_tests = measured_tests + longint'(batch.tests);
                measured_cycles = measured_cycles + cycle_count;
                measured_leaves = measured_leaves + longint'(batch.leaf_count);
              end
              $display("batch %0d: %0d rays, %0d visits, %0d tests, %0d leaf records, %0d depth errors, %0d cycles",
                       batches_done, batch.ray_count, batch.visit_count, batch.tests, batch.leaf_count,
                       batch.depth_count, cycle_count);
            end else begin
              $display("batch %0d: zero-count batch-done", batches_done);
            end
            first_request = -1;
          end
        end
        4'h3: begin
          if (statuses.size() == 0) begin
            fail($sformatf("status record %h with no request", record));
          end else begin
            status = statuses.pop_front();
            check(record == status.record, $sformatf("status record %h, expected %h", record, status.record));
            check(batches_done >= status.batches_before,
                  $sformatf("status record %h ahead of records of an earlier batch", record));
          end
        end
        default: fail($sformatf("output record %h of type %0d", record, record[63:60]));
      endcase
    endfunction

    function void node_request(logic [31:0] pointer);
      last_activity = cycle;
      requests_seen = requests_seen + 1;
      if (first_request < 0) begin
        first_request = cycle;
      end
      outstanding = outstanding + 1;
      if (outstanding > outstanding_peak) begin
        outstanding_peak = outstanding;
      end
      if (batches.size() == 0) begin
        fail($sformatf("node request %h with no batch in progress", pointer));
        return;
      end
      if (alarm_held && started_under_alarm[0] && pointer != batches[0].root) begin
        fail($sformatf("node request %h for a child visit of a batch that started under the alarm", pointer));
      end else if (alarm_held && !started_under_alarm[0] && cycle > alarm_since + ALARM_DRAIN_CYCLES) begin
        fail($sformatf("node request %h %0d cycles after the alarm rose", pointer, cycle - alarm_since));
      end
      check(outstanding <= int'(batches[0].max_visits),
            $sformatf("%0d requests outstanding with MAX_VISITS %0d", outstanding, batches[0].max_visits));
      if (batches[0].requests.exists(pointer) && batches[0].requests[pointer] != 0) begin
        batches[0].requests[pointer] = batches[0].requests[pointer] - 1;
        requests_left = requests_left - 1;
        checks = checks + 1;
      end else begin
        fail($sformatf("unexpected node request %h", pointer));
      end
      if (credits.exists(pointer) && credits[pointer] != 0) begin
        credits[pointer] = credits[pointer] - 1;
      end else begin
        fail($sformatf("node request %h ahead of a response that points to it", pointer));
      end
    endfunction

    function void node_response(logic [511:0] node);
      last_activity = cycle;
      outstanding = outstanding - 1;
      for (int c = 0; c < 4; c++) begin
        if (node[312 + 2*c +: 2] == 2'd1) begin
          give_credit(node[320 + 32*c +: 32], 1);
        end
      end
    endfunction

  endclass

endpackage
