// =====================================================================
// rte_part_standin.sv
// Behavioural partition for the top's smoke bench
// =====================================================================

module rte_part #(
  parameter int BOX_UNITS = 2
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

  import top_bench_pkg::*;

  assign scan_out = 4'd0;

  logic [251:0] rays [256];
  logic [7:0]   lists [64][64];
  int           list_count [64];
  logic [30:0]  visits [$];
  logic [447:0] nodes [$];
  logic [59:0]  leaf_queue [$];
  int           credits;
  int           answer_delay;
  logic         answer_pending;
  logic         answer_value;
  logic         busy;
  int           ray_position;
  int           ray_wait;
  logic [3:0]   mask;
  logic         alarm_q;
  logic         second_beat;
  logic         sent;
  logic [24:0]  offer_record;
  logic [31:0]  pointer_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 64; e++) begin
        list_count[e] = 0;
      end
      visits.delete();
      nodes.delete();
      leaf_queue.delete();
      credits        = 4;
      answer_pending = 1'b0;
      busy           = 1'b0;
      second_beat    = 1'b0;
      answer_valid  <= 1'b0;
      answer_accept <= 1'b0;
      done_valid    <= 1'b0;
      done_mask     <= 4'd0;
      leaf_valid    <= 1'b0;
      leaf_empty    <= 1'b1;
      alarm_q       <= 1'b0;
    end else begin
      alarm_q      <= alarm;
      answer_valid <= 1'b0;
      done_valid   <= 1'b0;
      leaf_valid   <= 1'b0;

      // Loading
      if (load_valid) begin
        rays[load_slot] = load_data;
        lists[load_slot >> 6][list_count[load_slot >> 6]] = load_slot;
        list_count[load_slot >> 6]++;
      end

      // Offer and decision
      if (offer_valid) begin
        assert (!answer_pending) else $error("standin: offer before answer");
        answer_pending = 1'b1;
        answer_delay   = 1 + ($urandom % 3);
        answer_value   = 1'b1;
        if (refuse_offers > 0) begin
          refuse_offers--;
          $display("standin: offer of entry %0d refused", offer_entry);
          answer_value = 1'b0;
        end
        offer_record = {offer_last, offer_children};
      end else if (answer_pending) begin
        answer_delay--;
        if (answer_delay == 0) begin
          answer_pending = 1'b0;
          answer_valid  <= 1'b1;
          answer_accept <= answer_value;
        end
      end
      if (decide_valid && decide_commit) begin
        assert (visits.size() < 4) else $error("standin: visit queue overflow");
        visits.push_back({offer_record, decide_entry});
      end
      if (node_valid) begin
        assert (nodes.size() < 2) else $error("standin: node buffer overflow");
        assert (nodes.size() < visits.size()) else $error("standin: node without a committed visit");
        nodes.push_back(node_data);
      end

      // Visit processing, one ray every 4 / BOX_UNITS cycles
      if (!busy && visits.size() > 0 && nodes.size() > 0) begin
        busy         = 1'b1;
        ray_position = 0;
        ray_wait     = 0;
        mask         = 4'd0;
      end
      if (busy) begin
        if (ray_wait > 0) begin
          ray_wait--;
        end else if (ray_position < list_count[visits[0][5:0]]) begin
          if (!alarm_q && leaf_queue.size() < 12) begin
            test_ray(lists[visits[0][5:0]][ray_position]);
            ray_position++;
            ray_wait = 4 / BOX_UNITS - 1;
          end
        end else begin
          list_count[visits[0][5:0]] = 0;
          done_valid <= 1'b1;
          done_mask  <= mask;
          void'(visits.pop_front());
          void'(nodes.pop_front());
          busy = 1'b0;
        end
      end

      // Leaf link
      if (leaf_credit) begin
        credits++;
      end
      sent = 1'b0;
      if (credits > 0 && second_beat) begin
        sent = 1'b1;
        leaf_valid  <= 1'b1;
        leaf_data   <= pointer_beat;
        second_beat  = 1'b0;
        credits--;
      end else if (credits > 0 && leaf_queue.size() > 0) begin
        sent = 1'b1;
        leaf_valid   <= 1'b1;
        leaf_data    <= {4'd0, leaf_queue[0][59:32]};
        pointer_beat  = leaf_queue[0][31:0];
        second_beat   = 1'b1;
        void'(leaf_queue.pop_front());
        credits--;
      end
      leaf_empty <= leaf_queue.size() == 0 && !second_beat && !sent;
      assert (credits <= 4) else $error("standin: leaf credit above four");
    end
  end

  task automatic test_ray(input logic [7:0] slot);
    logic [447:0] node;
    logic [5:0]   child_entry;
    node = nodes[0];
    for (int c = 0; c < 4; c++) begin
      if (child_hit(rays[slot], node, c)) begin
        if (node[313 + 2*c -: 2] == 2'd1) begin
          mask[c] = 1'b1;
          if (!visits[0][30]) begin
            child_entry = visits[0][6 + 6*c +: 6];
            lists[child_entry][list_count[child_entry]] = slot;
            list_count[child_entry]++;
          end
        end else if (node[313 + 2*c -: 2] == 2'd2) begin
          leaf_queue.push_back({rays[slot][251:224], node[320 + 32*c +: 32]});
        end
      end
    end
  endtask

endmodule
