// =====================================================================
// rte_node_cache.sv
// Bench model of the node cache
// =====================================================================

module rte_node_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_addr,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [511:0] rsp_data
);

  import rte_model_pkg::*;

  // Settings, changed by the bench between phases
  int latency_min     = 4;
  int latency_max     = 8;
  int req_gap_percent = 0;
  int rsp_gap_percent = 0;

  // Observations
  int outstanding      = 0;
  int outstanding_peak = 0;
  int bound_errors     = 0;
  int unknown_reads    = 0;
  int dropped          = 0;

  logic [31:0] held_addr [$];
  longint      held_due [$];
  longint      cycle = 0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data  = '0;
  end

  function automatic int draw_latency();
    return latency_min + int'($urandom_range(latency_max - latency_min));
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Reset drops every request held for the engine
    if (!rst_n) begin
      dropped = dropped + held_addr.size();
      held_addr.delete();
      held_due.delete();
      outstanding = 0;
      rsp_valid <= 1'b0;
      req_ready <= ($urandom_range(99) >= req_gap_percent);
    end else begin

      // Transfers at this edge
      if (rsp_valid && rsp_ready) begin
        void'(held_addr.pop_front());
        void'(held_due.pop_front());
        outstanding = outstanding - 1;
      end
      if (req_valid && req_ready) begin
        held_addr.push_back(req_addr);
        held_due.push_back(cycle + longint'(draw_latency()));
        outstanding = outstanding + 1;
        if (outstanding > outstanding_peak) begin
          outstanding_peak = outstanding;
        end
        if (outstanding > 3) begin
          bound_errors = bound_errors + 1;
          $display("ERROR cycle %0d: %0d node requests outstanding, more than three", cycle, outstanding);
        end
        if (!node_memory.exists(req_addr)) begin
          unknown_reads = unknown_reads + 1;
        end
      end

      // Request ready
      req_ready <= ($urandom_range(99) >= req_gap_percent);

      // Response held until taken
      if (!(rsp_valid && !rsp_ready)) begin
        if (held_addr.size() > 0 && held_due[0] <= cycle && $urandom_range(99) >= rsp_gap_percent) begin
          rsp_valid <= 1'b1;
          rsp_data  <= node_memory.exists(held_addr[0]) ? node_memory[held_addr[0]] : '0;
        end else begin
          rsp_valid <= 1'b0;
          rsp_data  <= '0;
        end
      end
    end
  end

endmodule
