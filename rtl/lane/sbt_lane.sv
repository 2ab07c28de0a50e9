module sbt_lane
  import sbt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                bc_valid,
  input  logic [1:0]          bc_kind,
  input  logic [255:0]        bc_data,
  output logic                bc_free,

  input  logic                cand_valid,
  output logic                cand_ready,
  input  logic [CAND_W-1:0]   cand_data,

  output logic                cost_valid,
  output logic [COST_W-1:0]   cost_data,
  output logic                cost_sat,

  input  logic                sel_valid,
  input  logic [SEL_W-1:0]    sel_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [127:0]        out_data,
  output logic                out_last,

  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // port registers
  logic         rst;
  logic         bc_valid_q;
  logic [1:0]   bc_kind_q;
  logic [255:0] bc_data_q;
  logic         sel_valid_q;
  logic [2:0]   sel_data_q;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid_q <= 1'b0;
      sel_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      sel_valid_q <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_kind_q <= bc_kind;
    bc_data_q <= bc_data;
    sel_data_q <= sel_data;
  end

  // control
  logic         res_wr_en;
  logic         res_wr_buf;
  logic [5:0]   res_wr_addr;
  logic         engine_start;
  logic [2:0]   engine_cand;
  logic [1:0]   engine_wcode;
  logic [1:0]   engine_hcode;
  logic         engine_buf;
  logic         job_start;
  logic [2:0]   job_cand;
  logic [1:0]   job_slot;
  logic [5:0]   job_qp;
  logic [16:0]  job_lambda;
  logic [3:0]   job_cshift;
  logic [3:0]   job_lsum;
  logic [8:0]   job_ncoef;
  logic [31:0]  job_ekept;
  logic [31:0]  job_erem;
  logic [7:0]   job_tag;
  logic [255:0] rate_table;
  logic         job_ready;
  logic         qp_busy;
  logic         engine_busy;
  logic         engine_idle;
  logic         engine_res_reading;
  logic         held_valid;
  logic [1:0]   held_slot;
  logic         emit_go;
  logic [1:0]   held_wcode;
  logic [1:0]   held_hcode;
  logic         emit_busy;
  logic         emit_lvl_free;
  logic         lvl_release;

  lane_ctrl u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .bc_valid           (bc_valid_q),
    .bc_kind            (bc_kind_q),
    .bc_data            (bc_data_q),
    .bc_free            (bc_free),
    .cand_valid         (cand_valid),
    .cand_ready         (cand_ready),
    .cand_data          (cand_data),
    .sel_valid          (sel_valid_q),
    .sel_data           (sel_data_q),
    .res_wr_en          (res_wr_en),
    .res_wr_buf         (res_wr_buf),
    .res_wr_addr        (res_wr_addr),
    .engine_start       (engine_start),
    .engine_cand        (engine_cand),
    .engine_wcode       (engine_wcode),
    .engine_hcode       (engine_hcode),
    .engine_buf         (engine_buf),
    .job_start          (job_start),
    .job_cand           (job_cand),
    .job_slot           (job_slot),
    .job_qp             (job_qp),
    .job_lambda         (job_lambda),
    .job_cshift         (job_cshift),
    .job_lsum           (job_lsum),
    .job_ncoef          (job_ncoef),
    .job_ekept          (job_ekept),
    .job_erem           (job_erem),
    .job_tag            (job_tag),
    .rate_table         (rate_table),
    .job_ready          (job_ready),
    .qp_busy            (qp_busy),
    .engine_busy        (engine_busy),
    .engine_idle        (engine_idle),
    .engine_res_reading (engine_res_reading),
    .held_valid         (held_valid),
    .held_slot          (held_slot),
    .emit_go            (emit_go),
    .held_wcode         (held_wcode),
    .held_hcode         (held_hcode),
    .emit_busy          (emit_busy),
    .emit_lvl_free      (emit_lvl_free),
    .lvl_release        (lvl_release)
  );

  // residual buffers
  logic         res_rd_en;
  logic         res_rd_buf;
  logic [5:0]   res_rd_addr;
  logic [255:0] res_rd_data;

  res_store u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (res_wr_en),
    .wr_buf  (res_wr_buf),
    .wr_addr (res_wr_addr),
    .wr_data (bc_data_q),
    .rd_en   (res_rd_en),
    .rd_buf  (res_rd_buf),
    .rd_addr (res_rd_addr),
    .rd_data (res_rd_data)
  );

  // clock gates
  logic engine_clk;
  logic engine_clock_en;
  logic emit_clk;
  logic emit_clock_en;

  clock_gate u_cg_engine (
    .clk     (clk),
    .en      (engine_clock_en || rst),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  clock_gate u_cg_emit (
    .clk     (clk),
    .en      (emit_clock_en || rst),
    .test_en (scan_en),
    .gclk    (emit_clk)
  );

  // transform engine and transpose memories
  logic               inv_start;
  logic [2:0]         inv_cand;
  logic [1:0]         inv_wcode;
  logic [1:0]         inv_hcode;
  logic               lvl_reads_done;
  logic               trp0_ren;
  logic [6:0]         trp0_raddr;
  logic [63:0]        trp0_rdata;
  logic               trp0_wen;
  logic [6:0]         trp0_waddr;
  logic [63:0]        trp0_wdata;
  logic [63:0]        trp0_wmask;
  logic               trp1_ren;
  logic [6:0]         trp1_raddr;
  logic [63:0]        trp1_rdata;
  logic               trp1_wen;
  logic [6:0]         trp1_waddr;
  logic [63:0]        trp1_wdata;
  logic [63:0]        trp1_wmask;
  logic               eng_lvl_req;
  logic [7:0]         eng_lvl_index;
  logic signed [15:0] dq_sample;
  logic               coef_valid;
  logic               coef_ready;
  logic signed [15:0] coef_data;
  logic [7:0]         coef_index;
  logic               coef_last;
  logic               recon_valid;
  logic               recon_ready;
  logic signed [15:0] recon_data;

  xform_engine u_engine (
    .clk            (clk),
    .gclk           (engine_clk),
    .rst            (rst),
    .clock_en       (engine_clock_en),
    .fwd_start      (engine_start),
    .fwd_cand       (engine_cand),
    .fwd_wcode      (engine_wcode),
    .fwd_hcode      (engine_hcode),
    .fwd_buf        (engine_buf),
    .inv_start      (inv_start),
    .inv_cand       (inv_cand),
    .inv_wcode      (inv_wcode),
    .inv_hcode      (inv_hcode),
    .busy           (engine_busy),
    .idle           (engine_idle),
    .res_reading    (engine_res_reading),
    .lvl_reads_done (lvl_reads_done),
    .res_rd_en      (res_rd_en),
    .res_rd_buf     (res_rd_buf),
    .res_rd_addr    (res_rd_addr),
    .res_rd_data    (res_rd_data),
    .trp0_ren       (trp0_ren),
    .trp0_raddr     (trp0_raddr),
    .trp0_rdata     (trp0_rdata),
    .trp0_wen       (trp0_wen),
    .trp0_waddr     (trp0_waddr),
    .trp0_wdata     (trp0_wdata),
    .trp0_wmask     (trp0_wmask),
    .trp1_ren       (trp1_ren),
    .trp1_raddr     (trp1_raddr),
    .trp1_rdata     (trp1_rdata),
    .trp1_wen       (trp1_wen),
    .trp1_waddr     (trp1_waddr),
    .trp1_wdata     (trp1_wdata),
    .trp1_wmask     (trp1_wmask),
    .lvl_req        (eng_lvl_req),
    .lvl_index      (eng_lvl_index),
    .dq_sample      (dq_sample),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_index     (coef_index),
    .coef_last      (coef_last),
    .recon_valid    (recon_valid),
    .recon_ready    (recon_ready),
    .recon_data     (recon_data)
  );

  rf_trp u_trp0 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (trp0_ren),
    .raddr   (trp0_raddr),
    .rdata   (trp0_rdata),
    .wen     (trp0_wen),
    .waddr   (trp0_waddr),
    .wdata   (trp0_wdata),
    .wmask   (trp0_wmask)
  );

  // u_trp1 shared with the trellis steps
  // The quantizer path owns the memory while qp_busy is high, and an emit
  // starts only after qp_busy has fallen. That register alone selects the
  // driver, so the start logic of the lane controller stays off the pins.
  logic        step_wen;
  logic [6:0]  step_waddr;
  logic [63:0] step_wdata;
  logic [63:0] step_wmask;
  logic        step_ren;
  logic [6:0]  step_raddr;
  logic        trp1_mux_ren;
  logic [6:0]  trp1_mux_raddr;
  logic        trp1_mux_wen;
  logic [6:0]  trp1_mux_waddr;
  logic [63:0] trp1_mux_wdata;
  logic [63:0] trp1_mux_wmask;

  assign trp1_mux_ren = qp_busy ? step_ren : trp1_ren;
  assign trp1_mux_raddr = qp_busy ? step_raddr : trp1_raddr;
  assign trp1_mux_wen = qp_busy ? step_wen : trp1_wen;
  assign trp1_mux_waddr = qp_busy ? step_waddr : trp1_waddr;
  assign trp1_mux_wdata = qp_busy ? step_wdata : trp1_wdata;
  assign trp1_mux_wmask = qp_busy ? step_wmask : trp1_wmask;

  rf_trp u_trp1 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (trp1_mux_ren),
    .raddr   (trp1_mux_raddr),
    .rdata   (trp1_rdata),
    .wen     (trp1_mux_wen),
    .waddr   (trp1_mux_waddr),
    .wdata   (trp1_mux_wdata),
    .wmask   (trp1_mux_wmask)
  );

  // checks wait for the first reset, because simulation may start from any state
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // A read never meets a write of its own word, since the two gated clocks
  // of a transpose memory may arrive a few picoseconds apart.
  always_ff @(posedge clk) begin
    if (!rst && checks_armed && !scan_en) begin
      if (trp0_ren && trp0_wen) begin
        assert (trp0_raddr != trp0_waddr);
      end
      if (trp1_mux_ren && trp1_mux_wen) begin
        assert (trp1_mux_raddr != trp1_mux_waddr);
      end
    end
  end

  // one driver a cycle
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!((trp1_ren || trp1_wen) && (step_ren || step_wen)));
      if (step_ren || step_wen) begin
        assert (qp_busy);
      end
      if (trp1_ren || trp1_wen) begin
        assert (!qp_busy);
      end
    end
  end

  // quantizer, trellis, cost and level store
  logic               q_cost_valid;
  logic [2:0]         q_cost_cand;
  logic [1:0]         q_cost_slot;
  logic [31:0]        q_cost_value;
  logic               q_cost_sat;
  logic [2:0]         held_cand;
  logic [31:0]        held_cost;
  logic [5:0]         held_qp;
  logic [7:0]         held_tag;
  logic               lvl_rd_en;
  logic [7:0]         lvl_rd_index;
  logic signed [15:0] lvl_rd_level;
  logic               lvl_rd_q;

  quant_path u_quant (
    .clk          (clk),
    .rst_n        (!rst),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .job_cand     (job_cand),
    .job_slot     (job_slot),
    .job_qp       (job_qp),
    .job_lambda   (job_lambda),
    .job_cshift   (job_cshift),
    .job_lsum     (job_lsum),
    .job_ncoef    (job_ncoef),
    .job_ekept    (job_ekept),
    .job_erem     (job_erem),
    .job_tag      (job_tag),
    .rate_table   (rate_table),
    .job_ready    (job_ready),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .coef_index   (coef_index),
    .coef_last    (coef_last),
    .cost_valid   (q_cost_valid),
    .cost_cand    (q_cost_cand),
    .cost_slot    (q_cost_slot),
    .cost_value   (q_cost_value),
    .cost_sat     (q_cost_sat),
    .qp_busy      (qp_busy),
    .held_valid   (held_valid),
    .held_slot    (held_slot),
    .held_cand    (held_cand),
    .held_cost    (held_cost),
    .held_qp      (held_qp),
    .held_tag     (held_tag),
    .tb_busy      (),
    .lvl_rd_en    (lvl_rd_en),
    .lvl_rd_index (lvl_rd_index),
    .lvl_rd_level (lvl_rd_level),
    .lvl_rd_q     (lvl_rd_q),
    .lvl_free     (lvl_release || emit_lvl_free),
    .step_wen     (step_wen),
    .step_waddr   (step_waddr),
    .step_wdata   (step_wdata),
    .step_wmask   (step_wmask),
    .step_ren     (step_ren),
    .step_raddr   (step_raddr),
    .step_rdata   (trp1_rdata)
  );

  // cost port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
      cost_sat <= 1'b0;
    end else begin
      cost_valid <= q_cost_valid;
      cost_sat <= q_cost_valid && q_cost_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (q_cost_valid) begin
      cost_data <= {q_cost_value, q_cost_slot, q_cost_cand};
    end
  end

  // emit
  emit u_emit (
    .clk            (emit_clk),
    .rst            (rst),
    .clock_en       (emit_clock_en),
    .go             (emit_go),
    .held_cand      (held_cand),
    .held_cost      (held_cost),
    .held_wcode     (held_wcode),
    .held_hcode     (held_hcode),
    .held_qp        (held_qp),
    .held_tag       (held_tag),
    .busy           (emit_busy),
    .inv_start      (inv_start),
    .inv_cand       (inv_cand),
    .inv_wcode      (inv_wcode),
    .inv_hcode      (inv_hcode),
    .lvl_reads_done (lvl_reads_done),
    .eng_lvl_req    (eng_lvl_req),
    .eng_lvl_index  (eng_lvl_index),
    .dq_sample      (dq_sample),
    .lvl_rd_en      (lvl_rd_en),
    .lvl_rd_index   (lvl_rd_index),
    .lvl_rd_level   (lvl_rd_level),
    .lvl_rd_q       (lvl_rd_q),
    .lvl_free       (emit_lvl_free),
    .recon_valid    (recon_valid),
    .recon_ready    (recon_ready),
    .recon_data     (recon_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last)
  );

  // power rules of u_lvl and the emit clock
  always_ff @(posedge clk) begin
    if (!rst && checks_armed && lvl_rd_en) begin
      assert (emit_busy);
    end
  end

  always_ff @(posedge emit_clk) begin
    if (!rst && checks_armed && !scan_en) begin
      assert (emit_clock_en);
    end
  end

endmodule
