module out_stage (
  input  logic              clk,
  input  logic              pin_rst_n,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ord_valid,
  input  logic              ord_decided,
  input  logic              ord_packet,
  input  logic [1:0]        ord_lane,
  output logic              ord_pop,

  input  logic [3:0]        out_valid,
  output logic [3:0]        out_ready,
  input  logic [3:0][127:0] out_data,
  input  logic [3:0]        out_last,

  output logic              fifo_wen,
  output logic [6:0]        fifo_waddr,
  output logic [127:0]      fifo_wdata,
  output logic              fifo_ren,
  output logic [6:0]        fifo_raddr,
  input  logic [127:0]      fifo_rdata,

  output logic              lvl_valid,
  input  logic              lvl_ready,
  output logic [127:0]      lvl_data,
  output logic              lvl_last
);

  typedef enum logic [1:0] {
    F_IDLE,
    F_STREAM,
    F_CLOSE
  } fill_t;

  logic         gclk;

  // fill side
  fill_t        state;
  logic [1:0]   fill_lane;
  logic [3:0]   out_ready_q;
  logic         taking;
  logic         take_last;
  logic         credit_ok;
  logic         wr_valid;
  logic [127:0] out_mux;
  logic [127:0] wr_data;
  logic [6:0]   wr_ptr;

  // drain side
  logic [6:0]   rd_ptr;
  logic [7:0]   fifo_count;
  logic         rd_issue;
  logic         rd_land;
  logic [6:0]   drain_left;
  logic         land_last;
  logic [1:0]   q_count;
  logic         q_wptr;
  logic         q_rptr;
  logic         q_empty;
  logic         q_push;
  logic         q_pop;
  logic [128:0] q_data [2];
  logic [128:0] q_head;
  logic [128:0] p_next;
  logic         p_free;
  logic         lvl_valid_q;
  logic [127:0] lvl_data_q;
  logic         lvl_last_q;

  clock_gate u_cg (
    .clk     (clk),
    .en      (!rst_n || (|out_ready_q) || rd_land),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // take the winning lane of the oldest CU
  assign taking = out_valid[fill_lane] && out_ready_q[fill_lane];
  assign take_last = taking && out_last[fill_lane];
  assign credit_ok = (fifo_count + 8'(wr_valid) + 8'(|out_ready_q)) < 8'd128;
  assign ord_pop = ((state == F_IDLE) && ord_valid && ord_decided && !ord_packet) || (state == F_CLOSE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= F_IDLE;
      fill_lane <= 2'd0;
      out_ready_q <= 4'd0;
    end else begin
      case (state)
        F_IDLE: begin
          out_ready_q <= 4'd0;
          if (ord_valid && ord_decided && ord_packet) begin
            state <= F_STREAM;
            fill_lane <= ord_lane;
          end
        end

        F_STREAM: begin
          if (take_last) begin
            state <= F_CLOSE;
            out_ready_q <= 4'd0;
          end else if (credit_ok) begin
            out_ready_q <= 4'd1 << fill_lane;
          end else begin
            out_ready_q <= 4'd0;
          end
        end

        default: begin
          state <= F_IDLE;
          out_ready_q <= 4'd0;
        end
      endcase
    end
  end

  assign out_ready = out_ready_q;

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_ptr <= 7'd0;
    end else begin
      wr_valid <= taking;
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 7'd1;
      end
    end
  end

  // captured whenever a lane may send, and written only with wr_valid
  always_ff @(posedge gclk) begin
    wr_data <= out_mux;
  end

  always_comb begin
    out_mux = 128'd0;
    for (int k = 0; k < 4; k++) begin
      if (out_ready_q[k]) begin
        out_mux = out_mux | out_data[k];
      end
    end
  end

  assign fifo_wen = wr_valid;
  assign fifo_waddr = wr_ptr;
  assign fifo_wdata = wr_data;

  // reads, at most three beats between the buffer and the pin
  assign rd_issue = (fifo_count != 8'd0) && ((3'(lvl_valid_q) + 3'(q_count) + 3'(rd_land)) <= 3'd2);
  assign fifo_ren = rd_issue;
  assign fifo_raddr = rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= 7'd0;
      fifo_count <= 8'd0;
      rd_land <= 1'b0;
    end else begin
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 7'd1;
      end
      fifo_count <= fifo_count + 8'(wr_valid) - 8'(rd_issue);
      rd_land <= rd_issue;
    end
  end

  // The FIFO holds no last flag. The drain counts each packet from the kept
  // width and height in its header beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_left <= 7'd0;
    end else if (rd_land) begin
      if (drain_left == 7'd0) begin
        drain_left <= packet_beats(fifo_rdata[16:14], fifo_rdata[22:20]) - 7'd1;
      end else begin
        drain_left <= drain_left - 7'd1;
      end
    end
  end

  assign land_last = drain_left == 7'd1;

  function automatic logic [3:0] log_size(input logic [5:3] size);
    if (size[5]) begin
      return 4'd5;
    end else if (size[4]) begin
      return 4'd4;
    end else if (size[3]) begin
      return 4'd3;
    end else begin
      return 4'd2;
    end
  endfunction

  function automatic logic [6:0] packet_beats(input logic [5:3] width, input logic [5:3] height);
    logic [3:0] log_w;
    logic [3:0] log_h;
    logic [3:0] log_kw;
    logic [3:0] log_kh;
    logic [7:0] level_beats;
    logic [7:0] recon_beats;
    log_w = log_size(width);
    log_h = log_size(height);
    log_kw = (log_w > 4'd4) ? 4'd4 : log_w;
    log_kh = (log_h > 4'd4) ? 4'd4 : log_h;
    level_beats = 8'd1 << (log_kw + log_kh - 4'd3);
    recon_beats = 8'd1 << (log_w + log_h - 4'd3);
    return 7'(8'd1 + level_beats + recon_beats);
  endfunction

  // port register with a two-beat skid queue behind it
  // Only the port register and the queue pointers depend on lvl_ready. Every
  // landing beat is written into the queue, and a beat that goes straight to
  // the port register is not counted, so the queue data never waits on the pin.
  assign p_free = !lvl_valid_q || lvl_ready;
  assign q_empty = q_count == 2'd0;
  assign q_push = rd_land && !(q_empty && p_free);
  assign q_pop = p_free && !q_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_count <= 2'd0;
      q_wptr <= 1'b0;
      q_rptr <= 1'b0;
    end else begin
      q_count <= q_count + 2'(q_push) - 2'(q_pop);
      q_wptr <= q_wptr ^ q_push;
      q_rptr <= q_rptr ^ q_pop;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_land) begin
      q_data[q_wptr] <= {land_last, fifo_rdata};
    end
  end

  assign q_head = q_data[q_rptr];
  assign p_next = q_empty ? {land_last, fifo_rdata} : q_head;

  always_ff @(posedge clk) begin
    lvl_valid_q <= pin_rst_n && rst_n && (!p_free || rd_land || !q_empty);
    if (p_free) begin
      lvl_data_q <= p_next[127:0];
      lvl_last_q <= p_next[128];
    end
  end

  assign lvl_valid = lvl_valid_q;
  assign lvl_data = lvl_data_q;
  assign lvl_last = lvl_last_q;

  a_fifo_word: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(fifo_ren && fifo_wen && fifo_raddr == fifo_waddr));
  a_fill_credit: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(wr_valid && fifo_count == 8'd128));
  a_skid: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(rd_land && !p_free && q_count == 2'd2));
  a_one_ready: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (out_ready_q & (out_ready_q - 4'd1)) == 4'd0);

endmodule
