module emit (
  input  logic               clk,
  input  logic               rst,
  output logic               clock_en,

  input  logic               go,
  input  logic [2:0]         held_cand,
  input  logic [31:0]        held_cost,
  input  logic [1:0]         held_wcode,
  input  logic [1:0]         held_hcode,
  input  logic [5:0]         held_qp,
  input  logic [7:0]         held_tag,
  output logic               busy,

  output logic               inv_start,
  output logic [2:0]         inv_cand,
  output logic [1:0]         inv_wcode,
  output logic [1:0]         inv_hcode,
  input  logic               lvl_reads_done,
  input  logic               eng_lvl_req,
  input  logic [7:0]         eng_lvl_index,
  output logic signed [15:0] dq_sample,

  output logic               lvl_rd_en,
  output logic [7:0]         lvl_rd_index,
  input  logic signed [15:0] lvl_rd_level,
  input  logic               lvl_rd_q,
  output logic               lvl_free,

  input  logic               recon_valid,
  output logic               recon_ready,
  input  logic signed [15:0] recon_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [127:0]       out_data,
  output logic               out_last
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HEAD = 3'd1;
  localparam logic [2:0] LEVELS = 3'd2;
  localparam logic [2:0] LAUNCH = 3'd3;
  localparam logic [2:0] PASSA = 3'd4;
  localparam logic [2:0] PASSB = 3'd5;
  localparam logic [2:0] TAIL = 3'd6;

  logic [2:0] state;

  // held candidate
  logic [31:0] cost;
  logic [5:0]  qp;
  logic [7:0]  tag;

  always_ff @(posedge clk) begin
    if (state == IDLE && go) begin
      inv_cand <= held_cand;
      inv_wcode <= held_wcode;
      inv_hcode <= held_hcode;
      cost <= held_cost;
      qp <= held_qp;
      tag <= held_tag;
    end
  end

  logic [2:0] width_log;
  logic [2:0] height_log;
  logic [2:0] kw_log;
  logic [2:0] kh_log;
  logic [8:0] level_count;
  logic [9:0] recon_count;

  kept_region u_region (
    .cand             (inv_cand),
    .wcode            (inv_wcode),
    .hcode            (inv_hcode),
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
  assign level_count = 9'd1 << ({1'b0, kw_log} + {1'b0, kh_log});
  assign recon_count = 10'd1 << ({1'b0, width_log} + {1'b0, height_log});

  // dequantizer scale from QP
  // (t * (scale << per) + 16) >> 5 is taken as a shift of t * scale, with the
  // rounding term added only when per is below 5 and the shift goes right.
  logic [3:0] per;
  logic [6:0] scale;
  logic [4:0] rounding_bias;
  logic [3:0] per_of_qp;
  logic [2:0] rem_of_qp;

  always_comb begin
    per_of_qp = 4'd0;
    for (int k = 1; k <= 10; k++) begin
      if (qp >= 6'(6 * k)) begin
        per_of_qp = 4'(k);
      end
    end
    rem_of_qp = 3'(qp - 6'(6 * per_of_qp));
  end

  logic [6:0] scale_of_qp;

  always_comb begin
    case (rem_of_qp)
      3'd0: scale_of_qp = 7'd40;
      3'd1: scale_of_qp = 7'd45;
      3'd2: scale_of_qp = 7'd51;
      3'd3: scale_of_qp = 7'd57;
      3'd4: scale_of_qp = 7'd64;
      default: scale_of_qp = 7'd72;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == HEAD) begin
      per <= per_of_qp;
      rounding_bias <= (per_of_qp < 4'd5) ? 5'(5'd16 >> per_of_qp) : 5'd0;
      scale <= scale_of_qp;
    end
  end

  // packer, eight values a beat with the first in the low bits
  logic [127:0] packed_values;
  logic [3:0]   packed_count;
  logic         level_push;
  logic         recon_push;
  logic         transfer;
  logic         header_load;

  assign recon_ready = state == PASSB && packed_count < 4'd8;
  assign recon_push = recon_valid && recon_ready;
  assign transfer = packed_count == 4'd8 && !out_valid;
  assign header_load = state == HEAD && !out_valid;

  // level reads
  logic       read_q;
  logic       pending_q;
  logic [8:0] read_index;
  logic       read_now;
  logic [9:0] recon_left;

  assign read_now = state == LEVELS && read_index != level_count
                    && (4'(packed_count) + 4'(read_q) + 4'(pending_q)) < 4'd8;
  assign level_push = pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_q <= 1'b0;
      pending_q <= 1'b0;
      packed_count <= 4'd0;
      inv_start <= 1'b0;
      lvl_free <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_q <= read_now;
      pending_q <= read_q;
      inv_start <= 1'b0;
      lvl_free <= 1'b0;

      if (transfer) begin
        packed_count <= 4'd0;
      end else if (level_push || recon_push) begin
        packed_count <= packed_count + 4'd1;
      end

      if (out_valid) begin
        out_valid <= !out_ready;
      end else begin
        out_valid <= header_load || transfer;
      end

      case (state)
        IDLE: begin
          if (go) begin
            state <= HEAD;
          end
        end
        HEAD: begin
          if (header_load) begin
            state <= LEVELS;
          end
        end
        LEVELS: begin
          if (read_index == level_count && !read_q && !pending_q) begin
            state <= LAUNCH;
            inv_start <= 1'b1;
          end
        end
        LAUNCH: begin
          state <= PASSA;
        end
        PASSA: begin
          if (lvl_reads_done) begin
            state <= PASSB;
            lvl_free <= 1'b1;
          end
        end
        PASSB: begin
          if (recon_push && recon_left == 10'd1) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (packed_count == 4'd0 && !out_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEAD) begin
      read_index <= 9'd0;
      recon_left <= recon_count;
    end else begin
      if (read_now) begin
        read_index <= read_index + 9'd1;
      end
      if (recon_push) begin
        recon_left <= recon_left - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_push) begin
      packed_values <= {lvl_rd_level, packed_values[127:16]};
    end else if (recon_push) begin
      packed_values <= {recon_data, packed_values[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      out_data <= {67'd0, cost, qp, 6'(6'd1 << height_log), 6'(6'd1 << width_log), inv_cand, tag};
    end else if (transfer) begin
      out_data <= packed_values;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (header_load || transfer) begin
      out_last <= transfer && state == TAIL;
    end
  end

  // level store port, shared with pass A
  logic [7:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_addr_q <= read_index[7:0];
    end
  end

  assign lvl_rd_en = (state == LEVELS) ? read_q : eng_lvl_req;
  assign lvl_rd_index = (state == LEVELS) ? read_addr_q : eng_lvl_index;

  // dequantizer for pass A, three stages behind the level store output
  logic signed [15:0] level_q;
  logic               quant_q;
  logic [16:0]        index_t;
  logic               negative_t;
  logic               negative_p;
  logic [15:0]        magnitude;
  logic [23:0]        product;
  logic [23:0]        rounded;
  logic [29:0]        reconstructed;
  logic [15:0]        limited;
  logic               negative_r;
  assign magnitude = level_q[15] ? 16'(-level_q) : 16'(level_q);
  // the rounding term is zero whenever the shift goes left
  assign rounded = product + 24'(rounding_bias);
  assign reconstructed = (per >= 4'd5) ? {6'd0, rounded} << (per - 4'd5) : {6'd0, rounded >> (4'd5 - per)};

  always_ff @(posedge clk) begin
    level_q <= lvl_rd_level;
    quant_q <= lvl_rd_q;
    negative_t <= level_q[15];
    if (magnitude == 16'd0) begin
      index_t <= 17'd0;
    end else begin
      index_t <= {magnitude, 1'b0} - 17'(quant_q);
    end
    product <= 24'(index_t * scale);
    negative_p <= negative_t;
    negative_r <= negative_p;
    if (negative_p) begin
      limited <= (reconstructed > 30'd32768) ? 16'h8000 : 16'(reconstructed);
    end else begin
      limited <= (reconstructed > 30'd32767) ? 16'h7fff : 16'(reconstructed);
    end
  end

  assign dq_sample = negative_r ? -limited : limited;

  assign busy = state != IDLE;
  assign clock_en = busy || go;

  // checks wait for the first reset, because simulation may start from any state
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // u_lvl is read for the level beats and for pass A alone
  always_ff @(posedge clk) begin
    if (!rst && checks_armed && lvl_rd_en) begin
      assert (state == LEVELS || state == PASSA);
    end
  end

endmodule
