module decide (
  input  logic             clk,
  input  logic             pin_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             dec_ready,
  output logic [1:0]       dec_slot,
  input  logic             cu_start,
  input  logic [7:0]       cu_tag,
  input  logic [31:0]      cu_full,
  input  logic [5:0]       cu_qp,
  input  logic [1:0]       cu_wcode,
  input  logic [1:0]       cu_hcode,
  input  logic [7:0]       cu_vset,
  output logic             lanes_idle,

  input  logic [3:0]       cost_valid,
  input  logic [3:0][36:0] cost_data,
  output logic [3:0]       sel_valid,
  output logic [3:0][2:0]  sel_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,

  output logic             ord_valid,
  output logic             ord_decided,
  output logic             ord_packet,
  output logic [1:0]       ord_lane,
  input  logic             ord_pop
);

  logic             gclk;

  // cost input registers, one per lane
  logic [3:0]       cin_valid;
  logic [36:0]      cin_data [4];

  // record slots
  logic [3:0]       used;
  logic [3:0]       decided;
  logic [3:0]       rec_done;
  logic [3:0]       pkt_done;
  logic [3:0]       has_best;
  logic [3:0][3:0]  remain;
  logic [3:0][3:0]  lanes;
  logic [31:0]      best_cost [4];
  logic [2:0]       best_cand [4];
  logic [1:0]       best_lane [4];
  logic [3:0]       best_win;
  logic [7:0]       slot_tag [4];
  logic [31:0]      slot_full_cost [4];
  logic [5:0]       slot_qp [4];
  logic [1:0]       slot_wcode [4];
  logic [1:0]       slot_hcode [4];
  logic [7:0]       slot_vset [4];

  logic [1:0]       alloc_ptr;
  logic [1:0]       order_ptr;
  logic             empty_pending;
  logic [1:0]       empty_slot;

  // event of this cycle
  logic             ev_cost;
  logic [1:0]       ev_lane;
  logic [2:0]       ev_cand;
  logic [1:0]       ev_slot;
  logic [31:0]      ev_value;
  logic             ev_best;
  logic             ev_win;
  logic             ev_last;
  logic             ev_empty;
  logic             final_win;
  logic [1:0]       final_lane;
  logic [3:0]       final_lanes;
  logic             decision;
  logic [1:0]       decision_slot;

  // records in order of decision
  logic [1:0]       rq_slot [4];
  logic [1:0]       rq_head;
  logic [1:0]       rq_tail;
  logic [2:0]       rq_count;
  logic             rq_pop;
  logic             rq_nonempty;
  logic [2:0]       count_hold;
  logic [2:0]       count_pop;
  logic [1:0]       head;
  logic             head_win;
  logic [62:0]      record;

  logic             res_valid_q;
  logic [62:0]      res_data_q;
  logic             res_flag_q;
  logic [1:0]       res_slot_q;
  logic             res_taken_q;
  logic [1:0]       taken_slot_q;

  clock_gate u_cg (
    .clk     (clk),
    .en      (!rst_n || cu_start || ev_cost || (|cost_valid)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // cost inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (cost_valid[k]) begin
          cin_valid[k] <= 1'b1;
        end else if (ev_cost && ev_lane == 2'(k)) begin
          cin_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (cost_valid[k]) begin
        cin_data[k] <= cost_data[k];
      end
    end
  end

  // one event a cycle, the lowest-numbered lane first
  always_comb begin
    ev_lane = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (cin_valid[k]) begin
        ev_lane = 2'(k);
      end
    end
  end

  assign ev_cost = |cin_valid;
  assign ev_cand = cin_data[ev_lane][2:0];
  assign ev_slot = cin_data[ev_lane][4:3];
  assign ev_value = cin_data[ev_lane][36:5];

  // running minimum by (cost, candidate), and the full-block compare
  assign ev_best = !has_best[ev_slot] || (ev_value < best_cost[ev_slot]) || ((ev_value == best_cost[ev_slot]) && (ev_cand < best_cand[ev_slot]));
  assign ev_win = ev_value < slot_full_cost[ev_slot];
  assign ev_last = remain[ev_slot] == 4'd1;
  assign ev_empty = !ev_cost && empty_pending;

  assign final_win = ev_best ? ev_win : best_win[ev_slot];
  assign final_lane = ev_best ? ev_lane : best_lane[ev_slot];
  assign final_lanes = lanes[ev_slot] | (4'd1 << ev_lane);

  assign decision = (ev_cost && ev_last) || ev_empty;
  assign decision_slot = ev_empty ? empty_slot : ev_slot;

  function automatic logic [3:0] candidate_count(input logic [7:0] vset);
    logic [3:0] count;
    count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      count = count + 4'(vset[c]);
    end
    return count;
  endfunction

  // slot allocation, round robin in CU order
  assign dec_ready = !used[alloc_ptr] && !empty_pending;
  assign dec_slot = alloc_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 4'd0;
      decided <= 4'd0;
      rec_done <= 4'd0;
      pkt_done <= 4'd0;
      has_best <= 4'd0;
      alloc_ptr <= 2'd0;
      order_ptr <= 2'd0;
      empty_pending <= 1'b0;
      empty_slot <= 2'd0;
      for (int s = 0; s < 4; s++) begin
        remain[s] <= 4'd0;
        lanes[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (used[s] && rec_done[s] && pkt_done[s]) begin
          used[s] <= 1'b0;
        end
      end

      if (cu_start) begin
        used[alloc_ptr] <= 1'b1;
        decided[alloc_ptr] <= 1'b0;
        rec_done[alloc_ptr] <= 1'b0;
        pkt_done[alloc_ptr] <= 1'b0;
        has_best[alloc_ptr] <= 1'b0;
        remain[alloc_ptr] <= candidate_count(cu_vset);
        lanes[alloc_ptr] <= 4'd0;
        alloc_ptr <= alloc_ptr + 2'd1;
        if (cu_vset == 8'd0) begin
          empty_pending <= 1'b1;
          empty_slot <= alloc_ptr;
        end
      end

      if (ev_cost) begin
        remain[ev_slot] <= remain[ev_slot] - 4'd1;
        lanes[ev_slot] <= final_lanes;
        if (ev_best) begin
          has_best[ev_slot] <= 1'b1;
        end
      end

      if (ev_empty) begin
        empty_pending <= 1'b0;
      end

      if (decision) begin
        decided[decision_slot] <= 1'b1;
      end

      if (res_taken_q) begin
        rec_done[taken_slot_q] <= 1'b1;
      end

      if (ord_pop) begin
        pkt_done[order_ptr] <= 1'b1;
        order_ptr <= order_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (cu_start) begin
      slot_tag[alloc_ptr] <= cu_tag;
      slot_full_cost[alloc_ptr] <= cu_full;
      slot_qp[alloc_ptr] <= cu_qp;
      slot_wcode[alloc_ptr] <= cu_wcode;
      slot_hcode[alloc_ptr] <= cu_hcode;
      slot_vset[alloc_ptr] <= cu_vset;
    end
    if (ev_cost && ev_best) begin
      best_cost[ev_slot] <= ev_value;
      best_cand[ev_slot] <= ev_cand;
      best_lane[ev_slot] <= ev_lane;
      best_win[ev_slot] <= ev_win;
    end
  end

  // emit to the winner, release to every other lane that returned a cost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 4'd0;
    end else if (ev_cost && ev_last) begin
      sel_valid <= final_lanes;
    end else begin
      sel_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_cost && ev_last) begin
      for (int k = 0; k < 4; k++) begin
        sel_data[k] <= {final_win && (final_lane == 2'(k)), ev_slot};
      end
    end
  end

  // level packets leave in CU order, which is allocation order
  assign ord_valid = used[order_ptr] && !pkt_done[order_ptr];
  assign ord_decided = decided[order_ptr];
  assign ord_packet = has_best[order_ptr] && best_win[order_ptr];
  assign ord_lane = best_lane[order_ptr];

  assign lanes_idle = !((used[0] && remain[0] != 4'd0) || (used[1] && remain[1] != 4'd0) || (used[2] && remain[2] != 4'd0) || (used[3] && remain[3] != 4'd0));

  // record queue
  // res_ready only selects between values formed from registers, because its
  // input delay leaves a short path to the port register.
  assign rq_nonempty = rq_count != 3'd0;
  assign rq_pop = (!res_valid_q || res_ready) && rq_nonempty;
  assign count_hold = rq_count + 3'(decision);
  assign count_pop = count_hold - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_head <= 2'd0;
      rq_tail <= 2'd0;
      rq_count <= 3'd0;
    end else begin
      if (decision) begin
        rq_tail <= rq_tail + 2'd1;
      end
      if (rq_pop) begin
        rq_head <= rq_head + 2'd1;
      end
      rq_count <= rq_pop ? count_pop : count_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      rq_slot[rq_tail] <= decision_slot;
    end
  end

  // record of the oldest decision
  assign head = rq_slot[rq_head];
  assign head_win = has_best[head] && best_win[head];
  assign record[31:0] = head_win ? best_cost[head] : slot_full_cost[head];
  assign record[35:32] = head_win ? {1'b0, best_cand[head]} : 4'd8;
  assign record[43:36] = slot_vset[head];
  assign record[51:44] = slot_tag[head];
  assign record[57:52] = slot_qp[head];
  assign record[59:58] = slot_wcode[head];
  assign record[61:60] = slot_hcode[head];
  assign record[62] = head_win;

  // result port register
  always_ff @(posedge clk) begin
    res_valid_q <= pin_rst_n && (rq_nonempty || (res_valid_q && !res_ready));
    res_taken_q <= pin_rst_n && res_valid_q && res_ready;
  end

  // Bit 63 is a register of its own that loads 0 with every record. Revision
  // A1 rewires its input to the sticky saturation flag, so it must be kept
  // through synthesis.
  always_ff @(posedge clk) begin
    if (rq_pop) begin
      res_data_q <= record;
      res_flag_q <= 1'b0;
      res_slot_q <= head;
    end
    taken_slot_q <= res_slot_q;
  end

  assign res_valid = res_valid_q;
  assign res_data = {res_flag_q, res_data_q};

  // a lane sends its next cost only after the previous one was taken
  a_cost_overrun: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(|(cost_valid & cin_valid & ~(4'(ev_cost) << ev_lane))));
  a_queue: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(decision && rq_count == 3'd4 && !rq_pop));
  a_costs: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(ev_cost && (!used[ev_slot] || remain[ev_slot] == 4'd0)));

  // A record leaves within 6 cycles of the last cost of its CU at the lane
  // boundary. This is checked whenever res_ready was high for the 10 cycles
  // before, so that no older record can still be waiting.
  logic [3:0] cost_hit;
  logic [3:0] in_queue;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cost_hit[s] = 1'b0;
      in_queue[s] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (cost_valid[k] && cost_data[k][4:3] == 2'(s)) begin
          cost_hit[s] = 1'b1;
        end
        if (3'(k) < rq_count && rq_slot[rq_head + 2'(k)] == 2'(s)) begin
          in_queue[s] = 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_latency
    always_ff @(posedge clk) begin
      a_record_latency: assert (!(rst_n && pin_rst_n
        && $past(res_ready, 1) && $past(res_ready, 2) && $past(res_ready, 3) && $past(res_ready, 4) && $past(res_ready, 5)
        && $past(res_ready, 6) && $past(res_ready, 7) && $past(res_ready, 8) && $past(res_ready, 9) && $past(res_ready, 10)
        && $past(cost_hit[s], 6) && !$past(cost_hit[s], 5) && !$past(cost_hit[s], 4) && !$past(cost_hit[s], 3)
        && !$past(cost_hit[s], 2) && !$past(cost_hit[s], 1) && !cost_hit[s]
        && decided[s] && in_queue[s]));
    end
  end

endmodule
