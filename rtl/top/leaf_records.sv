// =====================================================================
// leaf_records.sv
// Queue of the top's own output records
// =====================================================================

module leaf_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        error_valid,
  input  logic [31:0] error_pointer,
  output logic        error_taken,
  input  logic        status_valid,
  input  logic [63:0] status_record,
  output logic        status_taken,
  input  logic        empty_batch,
  input  logic        traversal_done,
  input  logic [11:0] batch_rays,
  output logic        batch_closed,
  output logic        push,
  output logic [47:0] push_record,
  input  logic        push_credit
);

  localparam logic [3:0] TYPE_DONE   = 4'd2;
  localparam logic [3:0] TYPE_DEPTH  = 4'd5;
  // Entries of the record FIFO in leaf_final, which returns their credits
  localparam int         FINAL_DEPTH = 2;

  // Record queue
  // Bits 59 to 44 of every own record are zero, so an entry holds the
  // type and bits 43 to 0.
  logic [47:0] queue_data [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [63:0] queue_record;
  logic        queue_pop;
  logic [1:0]  credits;

  assign queue_pop = queue_count != 3'd0 && credits != 2'd0;

  // Batch-done condition
  // The batch-done record leaves this queue without the leaf count, which
  // leaf_final adds. It waits there until every leaf link is empty and
  // every leaf record has left, so traversal_done alone closes the batch.
  // The settle count keeps a second record from the cycle in which
  // batch_closed has not yet lowered traversal_done.
  logic [2:0]  settle;
  logic        empty_pending;
  logic        done_push;

  assign done_push = traversal_done && settle == 3'd4;

  always_comb begin
    queue_push   = 1'b0;
    queue_record = 64'd0;
    error_taken  = 1'b0;
    status_taken = 1'b0;
    if (queue_count != 3'd4) begin
      if (error_valid) begin
        queue_push          = 1'b1;
        queue_record[63:60] = TYPE_DEPTH;
        queue_record[31:0]  = error_pointer;
        error_taken         = 1'b1;
      end else if (done_push) begin
        queue_push          = 1'b1;
        queue_record[63:60] = TYPE_DONE;
        queue_record[43:32] = batch_rays;
      end else if (empty_pending) begin
        queue_push          = 1'b1;
        queue_record[63:60] = TYPE_DONE;
      end else if (status_valid) begin
        queue_push   = 1'b1;
        queue_record = status_record;
        status_taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write   <= 2'd0;
      queue_read    <= 2'd0;
      queue_count   <= 3'd0;
      settle        <= 3'd0;
      empty_pending <= 1'b0;
      batch_closed  <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count  <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      batch_closed <= 1'b0;
      if (!traversal_done) begin
        settle <= 3'd0;
      end else if (settle != 3'd4) begin
        settle <= settle + 3'd1;
      end
      if (queue_push && !error_valid && done_push) begin
        settle       <= 3'd0;
        batch_closed <= 1'b1;
      end
      if (empty_batch) begin
        empty_pending <= 1'b1;
      end else if (queue_push && !error_valid && !done_push) begin
        empty_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= {queue_record[63:60], queue_record[43:0]};
    end
  end

  // Push register toward leaf_final
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push    <= 1'b0;
      credits <= 2'(FINAL_DEPTH);
    end else begin
      push    <= queue_pop;
      credits <= credits - 2'(queue_pop) + 2'(push_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      push_record <= queue_data[queue_read];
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (32'(credits) <= FINAL_DEPTH) else $error("leaf_records: more credits than final FIFO entries");
    end
  end

endmodule
