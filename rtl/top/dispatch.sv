module dispatch (
  input  logic         clk,
  input  logic         pin_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_slot,
  input  logic [1:0]   head_wcode,
  input  logic [1:0]   head_hcode,
  input  logic [7:0]   head_tag,
  input  logic [31:0]  head_full,
  input  logic [5:0]   head_qp,
  input  logic [15:0]  head_lambda,
  input  logic [3:0]   head_cshift,
  input  logic [7:0]   head_vset,
  output logic         head_release,

  output logic         rd_req,
  input  logic         rd_grant,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [255:0] cub_rdata,

  input  logic         table_valid,
  input  logic [255:0] table_data,
  output logic         dispatch_idle,

  input  logic         dec_ready,
  input  logic [1:0]   dec_slot,
  output logic         cu_start,
  output logic [7:0]   cu_tag,
  output logic [31:0]  cu_full,
  output logic [5:0]   cu_qp,
  output logic [1:0]   cu_wcode,
  output logic [1:0]   cu_hcode,
  output logic [7:0]   cu_vset,

  input  logic [3:0]   bc_free,
  output logic         bc_valid,
  output logic [1:0]   bc_kind,
  output logic [255:0] bc_data,

  output logic [3:0]   cand_valid,
  input  logic [3:0]   cand_ready,
  output logic [68:0]  cand_data
);

  import sbt_pkg::*;

  typedef enum logic [1:0] {
    D_IDLE,
    D_READ,
    D_DRAIN,
    D_DESC
  } dispatch_t;

  logic         gclk;
  logic         busy;
  dispatch_t    state;

  logic         start_cu;
  logic         start_empty;

  logic         cur_buf;
  logic [1:0]   cur_slot;
  logic [1:0]   cur_wcode;
  logic [1:0]   cur_hcode;
  logic [7:0]   cur_vset;

  logic [2:0]   size_log;
  logic [6:0]   read_count;
  logic [6:0]   read_last;
  logic         read_phase;
  logic [5:0]   read_index;

  // read pipeline
  logic         rd_valid1;
  logic         rd_phase1;
  logic         rd_valid2;
  logic         rd_phase2;
  logic [9:0]   rd_sample [16];
  logic [9:0]   orig_sample [16];
  logic [5:0]   beat_index;
  logic [5:0]   beat_index3;
  logic [5:0]   beat_index4;

  // energy pipeline
  logic         res_valid;
  logic         sq_valid;
  logic         strip_valid;
  logic [9:0]   magnitude [16];
  logic [20:0]  pair [8];
  logic [22:0]  strip_inc [4];
  logic [22:0]  strip_inc_q [4];
  logic [23:0]  beat_total;
  logic [23:0]  beat_total_q;
  logic [1:0]   row_strip;
  logic [1:0]   row_strip_q;
  logic [30:0]  col_edge [2];
  logic [30:0]  row_edge [2];
  logic [31:0]  col_pair [2];
  logic [31:0]  row_pair [2];
  logic [31:0]  total_energy;
  logic         drained;

  logic [10:0]  residual [16];
  logic [255:0] residual_beat;

  // descriptors
  logic [7:0]   pending;
  logic [2:0]   next_cand;
  logic [3:0]   taking;
  logic         offer_held;
  logic [3:0]   eligible;
  logic [3:0]   pick;
  logic [31:0]  kept_energy;
  logic [31:0]  rem_energy;

  logic         bc_load;
  logic [1:0]   bc_kind_nx;
  logic [255:0] bc_data_nx;

  // energy and broadcast datapath clock
  assign busy = (state != D_IDLE) || table_valid || start_cu;

  clock_gate u_cg (
    .clk     (clk),
    .en      (!rst_n || busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign dispatch_idle = (state == D_IDLE) && !bc_valid;

  // start of a CU
  assign start_cu = (state == D_IDLE) && !table_valid && head_valid && dec_ready && (head_vset != 8'd0) && (&bc_free);
  assign start_empty = (state == D_IDLE) && !table_valid && head_valid && dec_ready && (head_vset == 8'd0);

  assign cu_start = start_cu || start_empty;
  assign cu_tag = head_tag;
  assign cu_full = head_full;
  assign cu_qp = head_qp;
  assign cu_wcode = head_wcode;
  assign cu_hcode = head_hcode;
  assign cu_vset = head_vset;

  always_ff @(posedge gclk) begin
    if (start_cu) begin
      cur_buf <= head_slot;
      cur_slot <= dec_slot;
      cur_wcode <= head_wcode;
      cur_hcode <= head_hcode;
      cur_vset <= head_vset;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= D_IDLE;
      rd_req <= 1'b0;
      read_count <= 7'd0;
    end else begin
      case (state)
        D_IDLE: begin
          if (start_cu) begin
            state <= D_READ;
            rd_req <= 1'b1;
            read_count <= 7'd0;
          end
        end

        D_READ: begin
          if (rd_grant) begin
            read_count <= read_count + 7'd1;
            if (read_count == read_last) begin
              rd_req <= 1'b0;
              state <= D_DRAIN;
            end
          end
        end

        D_DRAIN: begin
          if (drained) begin
            state <= D_DESC;
          end
        end

        default: begin
          if (pending == 8'd0 && !offer_held && taking == 4'd0) begin
            state <= D_IDLE;
          end
        end
      endcase
    end
  end

  // buffer reads, original then prediction of each beat
  assign size_log = {1'b0, cur_wcode} + {1'b0, cur_hcode};
  assign read_last = 7'((8'd8 << size_log) - 8'd1);
  assign read_phase = read_count[0];
  assign read_index = read_count[6:1];
  assign rd_en = (state == D_READ) && rd_grant;
  assign rd_addr = {cur_buf, read_phase, read_index};
  assign head_release = ((state == D_READ) && rd_grant && (read_count == read_last)) || start_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid1 <= 1'b0;
      rd_valid2 <= 1'b0;
      res_valid <= 1'b0;
      sq_valid <= 1'b0;
      strip_valid <= 1'b0;
    end else begin
      rd_valid1 <= rd_en;
      rd_valid2 <= rd_valid1;
      res_valid <= rd_valid2 && rd_phase2;
      sq_valid <= res_valid;
      strip_valid <= sq_valid;
    end
  end

  // Stage registers load in every cycle of the gated clock and are read only
  // under their valid bits, which saves their load enables.
  always_ff @(posedge gclk) begin
    rd_phase1 <= read_phase;
    rd_phase2 <= rd_phase1;
    for (int i = 0; i < 16; i++) begin
      rd_sample[i] <= cub_rdata[16 * i +: 10];
      if (rd_valid2 && !rd_phase2) begin
        orig_sample[i] <= rd_sample[i];
      end
    end
  end

  // residual, 16 every two cycles
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      residual[i] = {1'b0, orig_sample[i]} - {1'b0, rd_sample[i]};
      residual_beat[16 * i +: 16] = {{5{residual[i][10]}}, residual[i]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      magnitude[i] <= residual[i][10] ? 10'(-residual[i]) : residual[i][9:0];
    end
  end

  // beat number within the CU, for the strip of each beat
  always_ff @(posedge gclk) begin
    if (start_cu) begin
      beat_index <= 6'd0;
    end else if (rd_valid2 && rd_phase2) begin
      beat_index <= beat_index + 6'd1;
    end
    beat_index3 <= beat_index;
    beat_index4 <= beat_index3;
  end

  // squares, summed in pairs of neighbouring samples
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      pair[i] <= 21'(magnitude[2 * i] * magnitude[2 * i]) + 21'(magnitude[2 * i + 1] * magnitude[2 * i + 1]);
    end
  end

  // strip increments of one beat
  // A beat holds two rows of an 8-wide CU, one row of a 16-wide CU and half a
  // row of a 32-wide CU.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      strip_inc[j] = 23'd0;
    end
    case (cur_wcode)
      2'd0: begin
        for (int j = 0; j < 4; j++) begin
          strip_inc[j] = 23'(pair[j]) + 23'(pair[j + 4]);
        end
      end
      2'd1: begin
        for (int j = 0; j < 4; j++) begin
          strip_inc[j] = 23'(pair[2 * j]) + 23'(pair[2 * j + 1]);
        end
      end
      default: begin
        if (beat_index4[0]) begin
          strip_inc[2] = 23'(pair[0]) + 23'(pair[1]) + 23'(pair[2]) + 23'(pair[3]);
          strip_inc[3] = 23'(pair[4]) + 23'(pair[5]) + 23'(pair[6]) + 23'(pair[7]);
        end else begin
          strip_inc[0] = 23'(pair[0]) + 23'(pair[1]) + 23'(pair[2]) + 23'(pair[3]);
          strip_inc[1] = 23'(pair[4]) + 23'(pair[5]) + 23'(pair[6]) + 23'(pair[7]);
        end
      end
    endcase
  end

  assign beat_total = 24'(pair[0]) + 24'(pair[1]) + 24'(pair[2]) + 24'(pair[3]) + 24'(pair[4]) + 24'(pair[5]) + 24'(pair[6]) + 24'(pair[7]);

  // row strip of a beat is its number >> (wcode + hcode)
  assign row_strip = 2'(beat_index4 >> size_log);

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      strip_inc_q[j] <= strip_inc[j];
    end
    beat_total_q <= beat_total;
    row_strip_q <= row_strip;
  end

  // energies of the outer strips, the halves and the whole CU
  always_ff @(posedge gclk) begin
    if (start_cu) begin
      col_edge[0] <= 31'd0;
      col_edge[1] <= 31'd0;
      row_edge[0] <= 31'd0;
      row_edge[1] <= 31'd0;
      col_pair[0] <= 32'd0;
      col_pair[1] <= 32'd0;
      row_pair[0] <= 32'd0;
      row_pair[1] <= 32'd0;
      total_energy <= 32'd0;
    end else if (strip_valid) begin
      col_edge[0] <= col_edge[0] + 31'(strip_inc_q[0]);
      col_edge[1] <= col_edge[1] + 31'(strip_inc_q[3]);
      row_edge[0] <= row_edge[0] + ((row_strip_q == 2'd0) ? 31'(beat_total_q) : 31'd0);
      row_edge[1] <= row_edge[1] + ((row_strip_q == 2'd3) ? 31'(beat_total_q) : 31'd0);
      col_pair[0] <= col_pair[0] + 32'(strip_inc_q[0]) + 32'(strip_inc_q[1]);
      col_pair[1] <= col_pair[1] + 32'(strip_inc_q[2]) + 32'(strip_inc_q[3]);
      row_pair[0] <= row_pair[0] + (!row_strip_q[1] ? 32'(beat_total_q) : 32'd0);
      row_pair[1] <= row_pair[1] + (row_strip_q[1] ? 32'(beat_total_q) : 32'd0);
      total_energy <= total_energy + 32'(beat_total_q);
    end
  end

  // the last beat is summed at the edge that ends the drain
  assign drained = !rd_valid1 && !rd_valid2 && !res_valid && !sq_valid;

  // descriptors, in candidate order to the lowest-numbered ready lane
  assign taking = cand_valid & cand_ready;
  assign offer_held = |(cand_valid & ~cand_ready);
  assign eligible = cand_ready & ~taking;
  assign pick = eligible & -eligible;

  always_comb begin
    next_cand = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (pending[c]) begin
        next_cand = 3'(c);
      end
    end
  end

  always_comb begin
    case (next_cand)
      3'd0: kept_energy = col_pair[0];
      3'd1: kept_energy = col_pair[1];
      3'd2: kept_energy = row_pair[0];
      3'd3: kept_energy = row_pair[1];
      3'd4: kept_energy = 32'(col_edge[0]);
      3'd5: kept_energy = 32'(col_edge[1]);
      3'd6: kept_energy = 32'(row_edge[0]);
      default: kept_energy = 32'(row_edge[1]);
    endcase
  end

  assign rem_energy = total_energy - kept_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
      cand_valid <= 4'd0;
    end else if (state == D_DRAIN && drained) begin
      pending <= cur_vset;
      cand_valid <= 4'd0;
    end else if (state == D_DESC && !offer_held) begin
      if (pending != 8'd0 && pick != 4'd0) begin
        pending[next_cand] <= 1'b0;
        cand_valid <= pick;
      end else begin
        cand_valid <= 4'd0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == D_DESC && !offer_held && pending != 8'd0 && pick != 4'd0) begin
      cand_data <= {kept_energy, rem_energy, cur_slot, next_cand};
    end
  end

  // broadcast register, loaded at the source and read only by the lane ports
  always_comb begin
    bc_load = 1'b0;
    bc_kind_nx = BC_RES;
    bc_data_nx = residual_beat;
    if (table_valid) begin
      bc_load = 1'b1;
      bc_kind_nx = BC_TABLE;
      bc_data_nx = table_data;
    end else if (start_cu) begin
      bc_load = 1'b1;
      bc_kind_nx = BC_HDR;
      bc_data_nx = {208'd0, head_tag, head_vset, head_cshift, head_lambda, head_qp, head_hcode, head_wcode, dec_slot};
    end else if (rd_valid2 && rd_phase2) begin
      bc_load = 1'b1;
    end else if (state == D_DESC && pending == 8'd0 && !offer_held && taking == 4'd0) begin
      bc_load = 1'b1;
      bc_kind_nx = BC_END;
      bc_data_nx = {254'd0, cur_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= bc_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (bc_load) begin
      bc_kind <= bc_kind_nx;
      bc_data <= bc_data_nx;
    end
  end

  // checks, held off until the pin and the reset register are both out of reset
  a_table_idle: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(table_valid && state != D_IDLE));
  a_one_offer: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (cand_valid & (cand_valid - 4'd1)) == 4'd0);

endmodule
