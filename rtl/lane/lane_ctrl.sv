module lane_ctrl
  import sbt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         bc_valid,
  input  logic [1:0]   bc_kind,
  input  logic [255:0] bc_data,
  output logic         bc_free,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [68:0]  cand_data,

  input  logic         sel_valid,
  input  logic [2:0]   sel_data,

  output logic         res_wr_en,
  output logic         res_wr_buf,
  output logic [5:0]   res_wr_addr,

  output logic         engine_start,
  output logic [2:0]   engine_cand,
  output logic [1:0]   engine_wcode,
  output logic [1:0]   engine_hcode,
  output logic         engine_buf,

  output logic         job_start,
  output logic [2:0]   job_cand,
  output logic [1:0]   job_slot,
  output logic [5:0]   job_qp,
  output logic [16:0]  job_lambda,
  output logic [3:0]   job_cshift,
  output logic [3:0]   job_lsum,
  output logic [8:0]   job_ncoef,
  output logic [31:0]  job_ekept,
  output logic [31:0]  job_erem,
  output logic [7:0]   job_tag,
  output logic [255:0] rate_table,
  input  logic         job_ready,
  input  logic         qp_busy,
  input  logic         engine_busy,
  input  logic         engine_idle,
  input  logic         engine_res_reading,

  input  logic         held_valid,
  input  logic [1:0]   held_slot,
  output logic         emit_go,
  output logic [1:0]   held_wcode,
  output logic [1:0]   held_hcode,
  input  logic         emit_busy,
  input  logic         emit_lvl_free,
  output logic         lvl_release
);

  // broadcast beat decode
  logic bc_header;
  logic bc_residual;
  logic bc_table;
  logic bc_end;

  assign bc_header = bc_valid && bc_kind == BC_HDR;
  assign bc_residual = bc_valid && bc_kind == BC_RES;
  assign bc_table = bc_valid && bc_kind == BC_TABLE;
  assign bc_end = bc_valid && bc_kind == BC_END;

  // residual buffers
  logic        buf_busy [2];
  logic        buf_end [2];
  logic [1:0]  buf_slot [2];
  logic [1:0]  buf_wcode [2];
  logic [1:0]  buf_hcode [2];
  logic [5:0]  buf_qp [2];
  logic [15:0] buf_lambda [2];
  logic [3:0]  buf_cshift [2];
  logic [7:0]  buf_tag [2];
  logic        wr_active;
  logic        header_buf;
  logic        header_taken;

  assign header_buf = buf_busy[0];
  assign header_taken = bc_header && !(buf_busy[0] && buf_busy[1]);

  assign res_wr_en = bc_residual && wr_active;

  // descriptor register
  logic        desc_full;
  logic [2:0]  desc_cand;
  logic [1:0]  desc_slot;
  logic [31:0] desc_rem;
  logic [31:0] desc_kept;
  logic        desc_take;
  logic        desc_hit [2];
  logic        desc_buf;

  assign desc_take = cand_valid && cand_ready;
  assign desc_hit[0] = buf_busy[0] && buf_slot[0] == desc_slot;
  assign desc_hit[1] = buf_busy[1] && buf_slot[1] == desc_slot;
  assign desc_buf = desc_hit[1];

  // The register follows the port while it is empty, so cand_valid drives
  // only desc_full and not the enables of the whole descriptor.
  always_ff @(posedge clk) begin
    if (!desc_full) begin
      desc_cand <= cand_data[2:0];
      desc_slot <= cand_data[4:3];
      desc_rem <= cand_data[36:5];
      desc_kept <= cand_data[68:37];
    end
  end

  // start rule
  logic running;
  logic desc_started;
  logic owner_valid;
  logic [1:0] owner_slot;
  logic emit_pending;
  logic release_pending;
  logic start_now;
  logic handoff_now;
  logic release_now;
  logic emit_now;

  // A slot tag can return with a new CU once its record has left, so a
  // candidate joins the held CU only until that CU's select has arrived.
  assign start_now = desc_full && !desc_started && (desc_hit[0] || desc_hit[1]) && !running
                     && !engine_start && !emit_pending && !emit_go && !emit_busy
                     && (!owner_valid || (owner_slot == desc_slot && !release_pending));
  assign release_now = release_pending && !qp_busy;
  assign emit_now = emit_pending && !running && !engine_start && !engine_busy && !qp_busy && !emit_busy;

  // The engine runs pass 1 while the quantizer finishes the previous
  // candidate, and the job is handed over once the quantizer is ready.
  // Pass 2 waits on coef_ready until then.
  assign handoff_now = desc_full && desc_started && job_ready && !job_start;

  // a buffer stays in use while a descriptor or pass 1 still needs it
  logic in_use [2];

  for (genvar b = 0; b < 2; b++) begin : g_use
    assign in_use[b] = (desc_full && desc_hit[b])
                       || ((engine_start || (running && engine_res_reading)) && engine_buf == 1'(b));
  end

  logic buf_busy_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_busy_next[b] = buf_busy[b];
      if (buf_busy[b] && buf_end[b] && !in_use[b]) begin
        buf_busy_next[b] = 1'b0;
      end
    end
    if (header_taken) begin
      buf_busy_next[header_buf] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_busy[0] <= 1'b0;
      buf_busy[1] <= 1'b0;
      buf_end[0] <= 1'b0;
      buf_end[1] <= 1'b0;
      wr_active <= 1'b0;
      bc_free <= 1'b0;
    end else begin
      buf_busy[0] <= buf_busy_next[0];
      buf_busy[1] <= buf_busy_next[1];
      bc_free <= !(buf_busy_next[0] && buf_busy_next[1]);
      if (bc_header) begin
        wr_active <= header_taken;
      end
      if (header_taken) begin
        buf_end[header_buf] <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (bc_end && buf_busy[b] && buf_slot[b] == bc_data[1:0]) begin
          buf_end[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      res_wr_buf <= header_buf;
      res_wr_addr <= 6'd0;
      buf_slot[header_buf] <= bc_data[1:0];
      buf_wcode[header_buf] <= bc_data[3:2];
      buf_hcode[header_buf] <= bc_data[5:4];
      buf_qp[header_buf] <= bc_data[11:6];
      buf_lambda[header_buf] <= bc_data[27:12];
      buf_cshift[header_buf] <= bc_data[31:28];
      buf_tag[header_buf] <= bc_data[47:40];
    end else if (res_wr_en) begin
      res_wr_addr <= res_wr_addr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_table <= '0;
    end else if (bc_table) begin
      rate_table <= bc_data;
    end
  end

  // job sizes for the quantizer, from the candidate the engine took
  logic [2:0] width_log;
  logic [2:0] height_log;
  logic [2:0] kw_log;
  logic [2:0] kh_log;

  kept_region u_region (
    .cand             (engine_cand),
    .wcode            (engine_wcode),
    .hcode            (engine_hcode),
    .width_log        (width_log),
    .height_log       (height_log),
    .x0               (),
    .y0               (),
    .hor_dct          (),
    .ver_dct          (),
    .pass1_horizontal ()
  );

  assign kw_log = (width_log > 3'd4) ? 3'd4 : width_log;
  assign kh_log = (height_log > 3'd4) ? 3'd4 : height_log;

  always_ff @(posedge clk) begin
    if (start_now) begin
      engine_cand <= desc_cand;
      engine_wcode <= buf_wcode[desc_buf];
      engine_hcode <= buf_hcode[desc_buf];
      engine_buf <= desc_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_now) begin
      job_cand <= engine_cand;
      job_slot <= desc_slot;
      job_qp <= buf_qp[engine_buf];
      // bit 16 stays a register, so that revision A1 can double lambda there
      job_lambda <= {1'b0, buf_lambda[engine_buf]};
      job_cshift <= buf_cshift[engine_buf];
      job_lsum <= {1'b0, width_log} + {1'b0, height_log};
      job_ncoef <= 9'd1 << ({1'b0, kw_log} + {1'b0, kh_log});
      job_ekept <= desc_kept;
      job_erem <= desc_rem;
      job_tag <= buf_tag[engine_buf];
    end
  end

  // u_lvl owner, set by the first candidate of a CU and cleared on release or emit
  always_ff @(posedge clk) begin
    if (start_now && !owner_valid) begin
      owner_slot <= desc_slot;
      held_wcode <= buf_wcode[desc_buf];
      held_hcode <= buf_hcode[desc_buf];
    end
  end

  logic desc_full_next;
  logic running_next;
  logic emit_pending_next;
  logic sel_match;

  assign sel_match = sel_valid && owner_valid && owner_slot == sel_data[1:0];
  assign desc_full_next = (desc_full && !handoff_now) || desc_take;
  assign running_next = start_now || (running && (engine_start || !engine_idle));
  assign emit_pending_next = (emit_pending && !emit_now) || (sel_match && sel_data[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_full <= 1'b0;
      desc_started <= 1'b0;
      cand_ready <= 1'b0;
      running <= 1'b0;
      engine_start <= 1'b0;
      job_start <= 1'b0;
      owner_valid <= 1'b0;
      emit_pending <= 1'b0;
      release_pending <= 1'b0;
      emit_go <= 1'b0;
      lvl_release <= 1'b0;
    end else begin
      desc_full <= desc_full_next;
      running <= running_next;
      engine_start <= start_now;
      job_start <= handoff_now;
      if (start_now) begin
        desc_started <= 1'b1;
      end else if (handoff_now) begin
        desc_started <= 1'b0;
      end
      emit_pending <= emit_pending_next;
      emit_go <= emit_now;
      lvl_release <= release_now;
      cand_ready <= !desc_full_next && !running_next && !emit_pending_next && !emit_now && !emit_busy;
      if (start_now) begin
        owner_valid <= 1'b1;
      end else if (release_now || emit_lvl_free) begin
        owner_valid <= 1'b0;
      end
      if (release_now) begin
        release_pending <= 1'b0;
      end else if (sel_match && !sel_data[2]) begin
        release_pending <= 1'b1;
      end
    end
  end

  // checks wait for the first reset, because simulation may start from any state
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // broadcast and select rules of the top
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      if (bc_header) begin
        assert (!(buf_busy[0] && buf_busy[1]));
      end
      if (desc_full) begin
        assert (desc_hit[0] || desc_hit[1]);
      end
      if (sel_valid) begin
        assert (sel_match);
      end
      if (emit_now || release_now) begin
        assert (held_valid && held_slot == owner_slot);
      end
    end
  end

endmodule
