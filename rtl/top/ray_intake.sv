// =====================================================================
// ray_intake.sv
// Ray port, record decode and ray distribution
// =====================================================================

module ray_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_stage1,
  input  logic         scan_en,
  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [255:0] ray_in_data,
  input  logic         status_busy,
  input  logic         batch_done_sent,
  output logic [7:0]   load_valid,
  output logic [7:0]   load_slot,
  output logic [251:0] load_data,
  output logic         batch_start,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [31:0]  write_data,
  output logic         status_request,
  output logic         empty_batch,
  output logic [11:0]  batch_rays
);

  localparam logic [3:0] TYPE_RAY    = 4'd1;
  localparam logic [3:0] TYPE_WRITE  = 4'd2;
  localparam logic [3:0] TYPE_END    = 4'd3;
  localparam logic [3:0] TYPE_STATUS = 4'd4;

  // BATCH_SIZE is the one configuration register that this unit reads,
  // so it is kept here beside the count that compares with it; the
  // others are in cfg_regs (interface, section 4).
  localparam logic [7:0]  ADDRESS_BATCH_SIZE = 8'h01;
  localparam logic [11:0] BATCH_SIZE_FULL    = 12'd2048;

  logic [11:0] batch_size;

  // Port handshake: the accept and the ready decision are the only
  // logic on the port's pins. Every accepted record is registered in the
  // pin stage beside the pins and decoded a cycle later, so that the
  // placer can stand the pin stage at the south edge.
  logic        ready_q;
  logic        accept;
  logic [3:0]  pin_type;

  assign ray_in_ready = ready_q & reset_stage1;
  assign accept       = ray_in_valid & ray_in_ready;
  assign pin_type     = ray_in_data[255:252];

  // Pin stage
  logic         stage_accept_q;
  logic [3:0]   stage_type_q;
  logic         stage_last_q;
  logic [251:0] stage_data_q;
  logic         last_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_accept_q <= 1'b0;
      stage_type_q   <= 4'd0;
      stage_last_q   <= 1'b0;
    end else begin
      stage_accept_q <= accept;
      stage_type_q   <= pin_type;
      stage_last_q   <= last_now;
    end
  end

  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data_q <= ray_in_data[251:0];
  end

  // Decode of the staged record
  logic        is_ray;
  logic        is_write;
  logic        is_end;
  logic        is_status;
  logic        starts_batch;

  assign is_ray       = stage_type_q == TYPE_RAY;
  assign is_write     = stage_type_q == TYPE_WRITE;
  assign is_end       = stage_type_q == TYPE_END;
  assign is_status    = stage_type_q == TYPE_STATUS;
  assign starts_batch = (is_ray & stage_last_q) | is_end;

  // Accepted ray count and batch limit. The count holds the rays up to
  // the staged record; last_now says whether a ray on the pins now is
  // the batch's last. It is formed a cycle ahead in last_now_q, from the
  // next count and the record on the pins, so that no comparison or
  // decode of the staged record lies in front of ready_q. The batch size
  // changes only by a register write, whose hold keeps ready low until
  // last_now_q has seen the new size.
  logic [11:0] accept_count;
  logic [11:0] count_next;
  logic [12:0] count_plus_one;
  logic [12:0] count_plus_two;
  logic [12:0] count_plus_three;
  logic        limit_one_next;
  logic        limit_two_next;
  logic        pin_is_ray;
  logic        pin_is_end;
  logic        last_next;
  logic        last_now_q;

  assign count_plus_one   = {1'b0, accept_count} + 13'd1;
  assign count_plus_two   = {1'b0, accept_count} + 13'd2;
  assign count_plus_three = {1'b0, accept_count} + 13'd3;

  // Count after the staged record, and the limit for the next ray
  // without and with one more ray before it
  always_comb begin
    if (stage_accept_q & starts_batch) begin
      count_next     = 12'd0;
      limit_one_next = batch_size <= 12'd1;
      limit_two_next = batch_size <= 12'd2;
    end else if (stage_accept_q & is_ray) begin
      count_next     = count_plus_one[11:0];
      limit_one_next = count_plus_two >= {1'b0, batch_size};
      limit_two_next = count_plus_three >= {1'b0, batch_size};
    end else begin
      count_next     = accept_count;
      limit_one_next = count_plus_one >= {1'b0, batch_size};
      limit_two_next = count_plus_two >= {1'b0, batch_size};
    end
  end

  // The record accepted now is the staged record of the next cycle
  assign pin_is_ray = pin_type == TYPE_RAY;
  assign pin_is_end = pin_type == TYPE_END;

  always_comb begin
    if (accept & ((pin_is_ray & last_now_q) | pin_is_end)) begin
      last_next = batch_size <= 12'd1;
    end else if (accept & pin_is_ray) begin
      last_next = limit_two_next;
    end else begin
      last_next = limit_one_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_count <= 12'd0;
      last_now_q   <= 1'b0;
    end else begin
      accept_count <= count_next;
      last_now_q   <= last_next;
    end
  end

  assign last_now = last_now_q;

  // Ready control. The state after the staged record: a batch start
  // sets traversal, and the batch-done record of the batch before clears
  // it (a new batch cannot be done in the cycle after its start).
  // Three cycles of hold cover the register write, the new batch limit
  // and the status request until status_busy rises. A write staged in
  // cycle s leaves the port register in s + 1. A new batch size is in
  // its register below from s + 2; the other registers leave this unit's
  // write register in s + 2, pass the configuration registers' relay in
  // s + 3 and are in their registers from s + 4. The first record that
  // ready_q can let in comes in s + 5.
  logic       traversal_q;
  logic       traversal_next;
  logic [1:0] hold_q;
  logic [1:0] hold_next;

  always_comb begin
    traversal_next = traversal_q;
    if (batch_done_sent) begin
      traversal_next = 1'b0;
    end
    if (stage_accept_q & starts_batch) begin
      traversal_next = 1'b1;
    end
    hold_next = hold_q;
    if (hold_q != 2'd0) begin
      hold_next = hold_q - 2'd1;
    end
    if (stage_accept_q & (is_write | is_status)) begin
      hold_next = 2'd3;
    end
  end

  // The ready of the state after the staged record is registered in
  // ready_base_q, so that ready_q sees it a cycle late and the long cone
  // of counts, holds and batch state ends at a register of its own. A
  // record accepted on the pins stops ready at once when it is a write, a
  // status request, a batch end, or the batch's last ray, and the same
  // stop clears ready_base_q for the cycle in which the staged record
  // has not yet reached the hold and traversal state. Ready therefore
  // rises a cycle later than that state allows and never early.
  // ready_base_q is kept as two registers, the state's ready and the
  // stop, so that the stop's register stands beside the pins and the
  // state's beside the status and batch-done inputs that it reads.
  logic       ready_base;
  logic       ready_base_q;
  logic       ready_state_q;
  logic       kill_q;
  logic       kill_low;
  logic       kill_odd;
  logic       kill_type;
  logic       kill;
  logic       ready_next;

  assign ready_base = !status_busy && hold_next == 2'd0 && !traversal_next;
  // Types 2 (write) and 4 (status): bit 0 low, one of bits 1 and 2 high
  assign kill_low   = !pin_type[0] && (pin_type[1] ^ pin_type[2]);
  // Types 3 (end) and 1 (ray): bit 0 high, bit 2 low
  assign kill_odd   = pin_type[0] && !pin_type[2] && (pin_type[1] || last_now);
  assign kill_type  = !pin_type[3] && (kill_low || kill_odd);
  assign kill       = accept && kill_type;
  assign ready_base_q = ready_state_q && !kill_q;
  assign ready_next   = ready_base_q && !kill;

  // The engine is idle after reset, so ready_base_q starts high and
  // ready_q rises at the first edge out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      ready_state_q <= 1'b1;
      kill_q        <= 1'b0;
      traversal_q   <= 1'b0;
      hold_q        <= 2'd0;
    end else begin
      ready_q       <= ready_next;
      ready_state_q <= ready_base;
      kill_q        <= kill;
      traversal_q   <= traversal_next;
      hold_q        <= hold_next;
    end
  end

  // The checks act once this unit has seen its reset: from a random
  // start state the registers hold nothing of the design yet.
  // The flag has no load outside the checks, so synthesis, which drops
  // the checks, drops it too.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The registered ready is never high where the plain one is low: no
  // traversal, no hold and no status busy once the record on the pins is
  // applied as well. A ray accepted on the pins is the batch's last by the
  // count and the batch size of its own cycle.
  logic pin_starts;
  logic pin_holds;
  logic last_plain;

  assign pin_starts = (pin_type == TYPE_RAY && last_now) || pin_type == TYPE_END;
  assign pin_holds  = pin_type == TYPE_WRITE || pin_type == TYPE_STATUS;

  always_comb begin
    if (stage_accept_q & starts_batch) begin
      last_plain = batch_size <= 12'd1;
    end else if (stage_accept_q & is_ray) begin
      last_plain = count_plus_two >= {1'b0, batch_size};
    end else begin
      last_plain = count_plus_one >= {1'b0, batch_size};
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!ready_next || (!(traversal_next || (accept && pin_starts)) && hold_next == 2'd0 && !(accept && pin_holds) && !status_busy)) else $error("ray_intake: registered ready high where the plain ready is low");
      assert (!accept || last_now == last_plain) else $error("ray_intake: batch's last ray differs from the count");
      // A batch's first record never reaches the stage in the cycle its
      // batch-done record of the batch before leaves
      assert (!(stage_accept_q && starts_batch && batch_done_sent)) else $error("ray_intake: batch start against batch-done");
    end
  end

  // Port register
  logic         port_ray_q;
  logic         port_write_q;
  logic         port_end_q;
  logic         port_status_q;
  logic         port_start_q;
  logic [251:0] port_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ray_q    <= 1'b0;
      port_write_q  <= 1'b0;
      port_end_q    <= 1'b0;
      port_status_q <= 1'b0;
      port_start_q  <= 1'b0;
    end else begin
      port_ray_q    <= stage_accept_q & is_ray;
      port_write_q  <= stage_accept_q & is_write;
      port_end_q    <= stage_accept_q & is_end;
      port_status_q <= stage_accept_q & is_status;
      port_start_q  <= stage_accept_q & starts_batch;
    end
  end

  logic port_clock;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (stage_accept_q),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data_q <= stage_data_q;
  end

  // Batch size register, written from the port register. A size of 0
  // or above 2048 counts as 2048.
  logic [11:0] written_size;

  always_comb begin
    written_size = port_data_q[11:0];
    if (port_data_q[11:0] == 12'd0 || port_data_q[11:0] > BATCH_SIZE_FULL) begin
      written_size = BATCH_SIZE_FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_size <= BATCH_SIZE_FULL;
    end else if (port_write_q && port_data_q[39:32] == ADDRESS_BATCH_SIZE) begin
      batch_size <= written_size;
    end
  end

  // Ray placement
  logic [11:0] ray_count;
  logic [2:0]  partition;
  logic [11:0] ray_count_next;
  logic        rays_loaded;

  assign partition      = ray_count[2:0] + ray_count[5:3] + ray_count[8:6];
  assign ray_count_next = ray_count + 12'd1;
  assign rays_loaded    = ray_count != 12'd0;

  // Batch start and register write
  logic start_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_count      <= 12'd0;
      load_valid     <= 8'd0;
      start_delay_q  <= 1'b0;
      batch_start    <= 1'b0;
      empty_batch    <= 1'b0;
      write_valid    <= 1'b0;
      status_request <= 1'b0;
    end else begin
      load_valid     <= 8'd0;
      start_delay_q  <= 1'b0;
      batch_start    <= start_delay_q;
      empty_batch    <= 1'b0;
      write_valid    <= port_write_q;
      status_request <= port_status_q;
      if (port_ray_q) begin
        load_valid[partition] <= 1'b1;
        ray_count             <= ray_count_next;
      end
      if (port_start_q) begin
        ray_count     <= 12'd0;
        start_delay_q <= port_ray_q | rays_loaded;
        empty_batch   <= port_end_q & !rays_loaded;
      end
    end
  end

  logic load_clock;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (port_ray_q),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_slot <= ray_count[10:3];
    load_data <= port_data_q;
  end

  always_ff @(posedge clk) begin
    if (port_write_q) begin
      write_address <= port_data_q[39:32];
      write_data    <= port_data_q[31:0];
    end
    if (port_start_q & port_ray_q) begin
      batch_rays <= ray_count_next;
    end
    if (port_start_q & port_end_q) begin
      batch_rays <= ray_count;
    end
  end

endmodule
