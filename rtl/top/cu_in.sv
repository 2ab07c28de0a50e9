module cu_in (
  input  logic         clk,
  input  logic         pin_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [255:0] cu_data,
  input  logic         cu_last,

  output logic         cub_ce,
  output logic         cub_we,
  output logic [7:0]   cub_addr,
  output logic [255:0] cub_wdata,

  input  logic         rd_req,
  output logic         rd_grant,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,

  output logic         head_valid,
  output logic         head_slot,
  output logic [1:0]   head_wcode,
  output logic [1:0]   head_hcode,
  output logic [7:0]   head_tag,
  output logic [31:0]  head_full,
  output logic [5:0]   head_qp,
  output logic [15:0]  head_lambda,
  output logic [3:0]   head_cshift,
  output logic [7:0]   head_vset,
  input  logic         head_release,

  output logic         table_valid,
  output logic [255:0] table_data,
  input  logic         dispatch_idle,
  input  logic         lanes_idle
);

  typedef enum logic [1:0] {
    P_HEADER,
    P_BODY,
    P_TABLE,
    P_DROP
  } parse_t;

  logic         gclk;
  logic         cu_ready_q;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_last;
  logic         wake;

  parse_t       state;
  parse_t       state_nx;
  logic [7:0]   body_left;
  logic [7:0]   body_left_nx;
  logic         body_phase;
  logic [5:0]   body_index;
  logic [5:0]   body_last_index;

  logic [1:0]   slot_full;
  logic [1:0]   slot_full_nx;
  logic         wr_slot;
  logic         wr_slot_nx;
  logic         rd_slot;

  logic [5:0]   cfg_qp;
  logic [15:0]  cfg_lambda;
  logic [3:0]   cfg_cshift;
  logic [7:0]   cfg_mask;
  logic [5:0]   pend_qp;
  logic [15:0]  pend_lambda;
  logic [3:0]   pend_cshift;
  logic [7:0]   pend_mask;

  logic [1:0]   slot_wcode [2];
  logic [1:0]   slot_hcode [2];
  logic [7:0]   slot_tag [2];
  logic [31:0]  slot_full_cost [2];
  logic [5:0]   slot_qp [2];
  logic [15:0]  slot_lambda [2];
  logic [3:0]   slot_cshift [2];
  logic [7:0]   slot_vset [2];

  // header fields of the beat in the input register
  logic [1:0]   hdr_type;
  logic         hdr_table;
  logic [1:0]   hdr_wcode;
  logic [1:0]   hdr_hcode;
  logic         hdr_size_bad;
  logic [7:0]   hdr_vset;
  logic [2:0]   hdr_size_log;
  logic [7:0]   hdr_body_beats;

  logic         cu_header_ok;
  logic         config_apply;
  logic         table_start;
  logic         table_apply;
  logic         body_beat;
  logic         body_end;
  logic         cu_complete;
  logic         beat_write;

  logic         header_free_now;
  logic         header_free_next;
  logic         table_ok;
  logic         admit;
  logic         ready_nx;

  // datapath clock, running while beats can arrive or are parsed
  clock_gate u_cg (
    .clk     (clk),
    .en      (!rst_n || cu_ready_q || in_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // port registers
  // The pin reset clears the beat flag at the same edge, so that no beat is
  // taken at an edge where rst_n is low.
  always_ff @(posedge clk) begin
    in_valid <= pin_rst_n && cu_valid && cu_ready_q;
    cu_ready_q <= pin_rst_n && ready_nx;
  end

  // The gate holds these while cu_ready is low. A beat captured while one is
  // parsed is never used, because no beat was taken.
  always_ff @(posedge gclk) begin
    in_data <= cu_data;
    in_last <= cu_last;
  end

  assign cu_ready = cu_ready_q;

  // header decode
  assign hdr_type = in_data[1:0];
  assign hdr_table = in_data[2];
  assign hdr_wcode = in_data[3:2];
  assign hdr_hcode = in_data[5:4];
  assign hdr_size_bad = (hdr_wcode == 2'd3) || (hdr_hcode == 2'd3);

  // quarter splits need 16 samples along the split
  assign hdr_vset[3:0] = cfg_mask[3:0];
  assign hdr_vset[5:4] = (hdr_wcode != 2'd0) ? cfg_mask[5:4] : 2'b00;
  assign hdr_vset[7:6] = (hdr_hcode != 2'd0) ? cfg_mask[7:6] : 2'b00;

  // original and prediction beats, 4 << (wcode + hcode) of each
  assign hdr_size_log = {1'b0, hdr_wcode} + {1'b0, hdr_hcode};
  assign hdr_body_beats = 8'd8 << hdr_size_log;

  // packet parser
  always_comb begin
    state_nx = state;
    body_left_nx = body_left;
    cu_header_ok = 1'b0;
    config_apply = 1'b0;
    table_start = 1'b0;
    table_apply = 1'b0;
    body_beat = 1'b0;
    body_end = 1'b0;
    cu_complete = 1'b0;

    if (in_valid) begin
      case (state)
        P_HEADER: begin
          if (hdr_type == 2'd0) begin
            if (!hdr_table && in_last) begin
              config_apply = 1'b1;
            end else if (hdr_table && !in_last) begin
              table_start = 1'b1;
              state_nx = P_TABLE;
            end else if (!in_last) begin
              state_nx = P_DROP;
            end
          end else if (hdr_type == 2'd1 && !hdr_size_bad && !in_last) begin
            cu_header_ok = 1'b1;
            body_left_nx = hdr_body_beats;
            state_nx = P_BODY;
          end else if (!in_last) begin
            state_nx = P_DROP;
          end
        end

        P_BODY: begin
          body_beat = 1'b1;
          body_left_nx = body_left - 8'd1;
          body_end = (body_left == 8'd1);
          if (body_end && in_last) begin
            cu_complete = 1'b1;
            state_nx = P_HEADER;
          end else if (in_last) begin
            state_nx = P_HEADER;
          end else if (body_end) begin
            state_nx = P_DROP;
          end
        end

        P_TABLE: begin
          if (in_last) begin
            table_apply = 1'b1;
            state_nx = P_HEADER;
          end else begin
            state_nx = P_DROP;
          end
        end

        default: begin
          if (in_last) begin
            state_nx = P_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= P_HEADER;
      body_left <= 8'd0;
      wake <= 1'b0;
    end else begin
      state <= state_nx;
      body_left <= body_left_nx;
      wake <= 1'b1;
    end
  end

  // buffer address within the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_phase <= 1'b0;
      body_index <= 6'd0;
    end else if (cu_header_ok) begin
      body_phase <= 1'b0;
      body_index <= 6'd0;
    end else if (body_beat) begin
      if (body_index == body_last_index) begin
        body_phase <= 1'b1;
        body_index <= 6'd0;
      end else begin
        body_index <= body_index + 6'd1;
      end
    end
  end

  assign body_last_index = slot_body_last(slot_wcode[wr_slot], slot_hcode[wr_slot]);

  function automatic logic [5:0] slot_body_last(input logic [1:0] wcode, input logic [1:0] hcode);
    return 6'((7'd4 << ({1'b0, wcode} + {1'b0, hcode})) - 7'd1);
  endfunction

  // slots
  assign slot_full_nx = slot_full | ({1'b0, cu_complete} << wr_slot);
  assign wr_slot_nx = wr_slot ^ cu_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      wr_slot <= 1'b0;
      rd_slot <= 1'b0;
    end else begin
      slot_full <= slot_full_nx & ~({1'b0, head_release} << rd_slot);
      wr_slot <= wr_slot_nx;
      rd_slot <= rd_slot ^ head_release;
    end
  end

  always_ff @(posedge gclk) begin
    if (cu_header_ok) begin
      slot_wcode[wr_slot] <= hdr_wcode;
      slot_hcode[wr_slot] <= hdr_hcode;
      slot_tag[wr_slot] <= in_data[13:6];
      slot_full_cost[wr_slot] <= in_data[45:14];
      slot_qp[wr_slot] <= cfg_qp;
      slot_lambda[wr_slot] <= cfg_lambda;
      slot_cshift[wr_slot] <= cfg_cshift;
      slot_vset[wr_slot] <= hdr_vset;
    end
  end

  // configuration, taking effect at the last beat of its packet
  always_ff @(posedge gclk) begin
    if (table_start) begin
      pend_qp <= in_data[8:3];
      pend_lambda <= in_data[24:9];
      pend_cshift <= in_data[28:25];
      pend_mask <= in_data[36:29];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cfg_qp <= 6'd0;
      cfg_lambda <= 16'd0;
      cfg_cshift <= 4'd0;
      cfg_mask <= 8'd0;
    end else if (config_apply) begin
      cfg_qp <= in_data[8:3];
      cfg_lambda <= in_data[24:9];
      cfg_cshift <= in_data[28:25];
      cfg_mask <= in_data[36:29];
    end else if (table_apply) begin
      cfg_qp <= pend_qp;
      cfg_lambda <= pend_lambda;
      cfg_cshift <= pend_cshift;
      cfg_mask <= pend_mask;
    end
  end

  assign table_valid = table_apply;
  assign table_data = in_data;

  // buffer port, a dispatch read wins
  assign beat_write = body_beat;
  assign rd_grant = rd_req && !in_valid && !cu_ready_q;
  assign cub_ce = rd_en || beat_write;
  assign cub_we = !rd_en;
  assign cub_addr = rd_en ? rd_addr : {wr_slot, body_phase, body_index};
  assign cub_wdata = in_data;

  // oldest complete CU
  assign head_valid = slot_full[rd_slot];
  assign head_slot = rd_slot;
  assign head_wcode = slot_wcode[rd_slot];
  assign head_hcode = slot_hcode[rd_slot];
  assign head_tag = slot_tag[rd_slot];
  assign head_full = slot_full_cost[rd_slot];
  assign head_qp = slot_qp[rd_slot];
  assign head_lambda = slot_lambda[rd_slot];
  assign head_cshift = slot_cshift[rd_slot];
  assign head_vset = slot_vset[rd_slot];

  // ready for the next edge
  // cu_ready is a register, so a beat may already be on its way when it is
  // computed. After a possible header it stays low for one cycle, until the
  // header is decoded, because the beat after it can need a wait.
  assign header_free_now = !slot_full_nx[wr_slot_nx];
  assign header_free_next = !slot_full_nx[!wr_slot_nx];
  assign table_ok = (slot_full == 2'b00) && dispatch_idle && lanes_idle;

  always_comb begin
    case (state_nx)
      P_HEADER: admit = !cu_ready_q && header_free_now;
      P_TABLE: admit = !cu_ready_q && table_ok;
      P_BODY: admit = !cu_ready_q || (body_left_nx > 8'd1) || header_free_next;
      default: admit = !cu_ready_q || header_free_now;
    endcase
  end

  assign ready_nx = wake && rst_n && !rd_req && admit;

  // a read never meets a write
  a_port: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(rd_en && beat_write));
  // a CU header only arrives with its slot free
  a_slot: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(cu_header_ok && slot_full[wr_slot]));
  // a table beat only arrives when the lanes and the buffer are idle
  a_table: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(table_apply && !table_ok));

endmodule
