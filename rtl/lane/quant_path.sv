module quant_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_start,
  input  logic [2:0]   job_cand,
  input  logic [1:0]   job_slot,
  input  logic [5:0]   job_qp,
  input  logic [16:0]  job_lambda,
  input  logic [3:0]   job_cshift,
  input  logic [3:0]   job_lsum,
  input  logic [8:0]   job_ncoef,
  input  logic [31:0]  job_ekept,
  input  logic [31:0]  job_erem,
  input  logic [7:0]   job_tag,
  input  logic [255:0] rate_table,
  output logic         job_ready,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [15:0]  coef_data,
  input  logic [7:0]   coef_index,
  input  logic         coef_last,

  output logic         cost_valid,
  output logic [2:0]   cost_cand,
  output logic [1:0]   cost_slot,
  output logic [31:0]  cost_value,
  output logic         cost_sat,

  input  logic         lvl_rd_en,
  input  logic [7:0]   lvl_rd_index,
  output logic [15:0]  lvl_rd_level,
  output logic         lvl_rd_q,
  input  logic         lvl_free,

  output logic         held_valid,
  output logic [1:0]   held_slot,
  output logic [2:0]   held_cand,
  output logic [31:0]  held_cost,
  output logic [5:0]   held_qp,
  output logic [7:0]   held_tag,

  output logic         step_wen,
  output logic [6:0]   step_waddr,
  output logic [63:0]  step_wdata,
  output logic [63:0]  step_wmask,
  output logic         step_ren,
  output logic [6:0]   step_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  step_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         qp_busy,
  output logic         tb_busy
);

  logic quant_clk;
  logic coef_accept;
  logic quantizer_active;
  logic trellis_active;
  logic cost_active;

  assign coef_accept = coef_valid & coef_ready;

  // quantizer path clock
  clock_gate u_quant_gate (
    .clk     (clk),
    .en      (job_start | coef_accept | quantizer_active | trellis_active | cost_active | !rst_n),
    .test_en (scan_en),
    .gclk    (quant_clk)
  );

  // job control
  logic       job_active;
  logic       coef_open;
  logic [8:0] coef_count;
  logic [2:0] cand_q;
  logic [1:0] slot_q;
  logic [5:0] qp_q;
  logic [7:0] tag_q;
  logic [7:0] first_index;
  logic [7:0] second_index;
  logic       result_valid;
  logic       job_active_next;
  logic       coef_open_next;
  logic       tb_busy_next;

  assign job_active_next = job_start || (job_active && !result_valid);
  assign coef_open_next = job_start || (coef_open && !(coef_accept && coef_last));

  // The next candidate's trellis overwrites the step memory, so coefficients
  // wait until the traceback has read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      coef_open <= 1'b0;
      coef_ready <= 1'b0;
      qp_busy <= 1'b0;
      coef_count <= '0;
    end else begin
      job_active <= job_active_next;
      coef_open <= coef_open_next;
      coef_ready <= coef_open_next && !tb_busy_next;
      qp_busy <= job_active_next || tb_busy_next;
      if (job_start) begin
        coef_count <= '0;
      end else if (coef_accept) begin
        coef_count <= coef_count + 9'd1;
      end
    end
  end

  assign job_ready = !job_active;

  always_ff @(posedge clk) begin
    if (job_start) begin
      cand_q <= job_cand;
      slot_q <= job_slot;
      qp_q <= job_qp;
      tag_q <= job_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_accept && coef_count == 9'd0) begin
      first_index <= coef_index;
    end
    if (coef_accept && coef_count == 9'd1) begin
      second_index <= coef_index;
    end
  end

  // branch metrics
  logic        bm_valid;
  logic        bm_last;
  logic [15:0] bm_metric [4];
  logic        bm_clipped;
  logic [14:0] bm_t0;
  logic        bm_sign;

  quantizer u_quantizer (
    .clk        (quant_clk),
    .rst_n      (rst_n),
    .job_load   (job_start),
    .job_qp     (job_qp),
    .job_lambda (job_lambda),
    .job_cshift (job_cshift),
    .job_lsum   (job_lsum),
    .rate_table (rate_table),
    .in_valid   (coef_accept),
    .in_last    (coef_last),
    .in_coef    (coef_data),
    .bm_valid   (bm_valid),
    .bm_last    (bm_last),
    .bm_metric  (bm_metric),
    .bm_clipped (bm_clipped),
    .bm_t0      (bm_t0),
    .bm_sign    (bm_sign),
    .active     (quantizer_active)
  );

  // trellis
  logic        end_valid;
  logic [19:0] end_metric;
  logic [1:0]  end_state;
  logic [8:0]  end_count;
  logic [31:0] offset;
  logic        offset_saturated;
  logic        step_write;
  logic [7:0]  step_index;
  logic [14:0] step_t0;
  logic        step_sign;
  logic [3:0]  step_decision;

  trellis u_trellis (
    .clk              (quant_clk),
    .free_clk         (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (job_start),
    .bm_valid         (bm_valid),
    .bm_last          (bm_last),
    .bm_metric        (bm_metric),
    .bm_t0            (bm_t0),
    .bm_sign          (bm_sign),
    .end_valid        (end_valid),
    .end_metric       (end_metric),
    .end_state        (end_state),
    .end_count        (end_count),
    .offset           (offset),
    .offset_saturated (offset_saturated),
    .active           (trellis_active),
    .step_write       (step_write),
    .step_index       (step_index),
    .step_t0          (step_t0),
    .step_sign        (step_sign),
    .step_decision    (step_decision)
  );

  // step memory port
  // Two steps share a word of u_trp1. Step i sits in word i / 2, at bits 19:0
  // when i is even and at bits 51:32 when it is odd.
  logic [19:0] step_entry;
  logic        read_enable;
  logic [7:0]  read_step;
  logic        read_half;
  logic [19:0] read_entry;
  logic [14:0] read_t0;
  logic        read_sign;
  logic [3:0]  read_decision;

  assign step_entry = {step_decision, step_sign, step_t0};
  assign step_wen = step_write;
  assign step_waddr = step_index[7:1];
  assign step_wdata = {12'd0, step_entry, 12'd0, step_entry};
  assign step_wmask = {12'd0, {20{step_index[0]}}, 12'd0, {20{!step_index[0]}}};

  assign step_ren = read_enable;
  assign step_raddr = read_step[7:1];

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_half <= read_step[0];
    end
  end

  assign read_entry = read_half ? step_rdata[51:32] : step_rdata[19:0];
  assign {read_decision, read_sign, read_t0} = read_entry;

  // candidate cost
  logic [31:0] result_cost;
  logic        result_saturated;

  cost_unit u_cost_unit (
    .clk              (quant_clk),
    .rst_n            (rst_n),
    .start            (job_start),
    .job_lsum         (job_lsum),
    .job_cshift       (job_cshift),
    .job_ekept        (job_ekept),
    .job_erem         (job_erem),
    .in_valid         (coef_accept),
    .in_coef          (coef_data),
    .bm_valid         (bm_valid),
    .bm_clipped       (bm_clipped),
    .end_valid        (end_valid),
    .end_metric       (end_metric),
    .offset           (offset),
    .offset_saturated (offset_saturated),
    .result_valid     (result_valid),
    .result_cost      (result_cost),
    .result_saturated (result_saturated),
    .active           (cost_active)
  );

  // cost port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_sat <= 1'b0;
    end else begin
      cost_valid <= result_valid;
      if (result_valid) begin
        cost_sat <= result_saturated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      cost_cand <= cand_q;
      cost_slot <= slot_q;
      cost_value <= result_cost;
    end
  end

  // held candidate and traceback
  logic       offer_wins;
  logic       write_valid;
  logic [7:0] write_index;
  logic [15:0] write_level;
  logic       write_quantizer;

  traceback u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (result_valid & offer_wins),
    .start_state     (end_state),
    .step_total      (end_count),
    .first_index     (first_index),
    .second_index    (second_index),
    .read_enable     (read_enable),
    .read_step       (read_step),
    .read_t0         (read_t0),
    .read_sign       (read_sign),
    .read_decision   (read_decision),
    .write_valid     (write_valid),
    .write_index     (write_index),
    .write_level     (write_level),
    .write_quantizer (write_quantizer),
    .busy            (tb_busy),
    .busy_next       (tb_busy_next)
  );

  level_store u_level_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .offer_valid     (result_valid),
    .offer_cand      (cand_q),
    .offer_slot      (slot_q),
    .offer_cost      (result_cost),
    .offer_qp        (qp_q),
    .offer_tag       (tag_q),
    .offer_wins      (offer_wins),
    .write_valid     (write_valid),
    .write_index     (write_index),
    .write_level     (write_level),
    .write_quantizer (write_quantizer),
    .lvl_rd_en       (lvl_rd_en),
    .lvl_rd_index    (lvl_rd_index),
    .lvl_rd_level    (lvl_rd_level),
    .lvl_rd_q        (lvl_rd_q),
    .lvl_free        (lvl_free),
    .held_valid      (held_valid),
    .held_slot       (held_slot),
    .held_cand       (held_cand),
    .held_cost       (held_cost),
    .held_qp         (held_qp),
    .held_tag        (held_tag)
  );

  // checks wait for the first reset, because simulation may start from any state
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // a traceback and a trellis never meet in the step memory
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && step_wen) begin
      assert (!step_ren && !tb_busy);
    end
  end

  // interface rules of the lane controller
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if (job_start) begin
        assert (job_ready);
        assert (!job_lambda[16]);
      end
      if (coef_accept && coef_last) begin
        assert (coef_count + 9'd1 == job_ncoef);
      end
      if (result_valid && held_valid) begin
        assert (held_slot == slot_q);
      end
      if (lvl_free) begin
        assert (!tb_busy && !result_valid);
      end
    end
  end

endmodule
