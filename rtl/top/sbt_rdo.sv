module sbt_rdo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [255:0] cu_data,
  input  logic         cu_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [127:0] lvl_data,
  output logic         lvl_last,

  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // reset register, which drives the units and the lanes
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CU buffer
  logic         cub_ce;
  logic         cub_we;
  logic [7:0]   cub_addr;
  logic [255:0] cub_wdata;
  logic [255:0] cub_rdata;

  // cu_in and dispatch
  logic         rd_req;
  logic         rd_grant;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic         head_valid;
  logic         head_slot;
  logic [1:0]   head_wcode;
  logic [1:0]   head_hcode;
  logic [7:0]   head_tag;
  logic [31:0]  head_full;
  logic [5:0]   head_qp;
  logic [15:0]  head_lambda;
  logic [3:0]   head_cshift;
  logic [7:0]   head_vset;
  logic         head_release;
  logic         table_valid;
  logic [255:0] table_data;
  logic         dispatch_idle;

  // dispatch and decide
  logic         dec_ready;
  logic [1:0]   dec_slot;
  logic         cu_start;
  logic [7:0]   cu_tag;
  logic [31:0]  cu_full;
  logic [5:0]   cu_qp;
  logic [1:0]   cu_wcode;
  logic [1:0]   cu_hcode;
  logic [7:0]   cu_vset;
  logic         lanes_idle;

  // decide and out_stage
  logic         ord_valid;
  logic         ord_decided;
  logic         ord_packet;
  logic [1:0]   ord_lane;
  logic         ord_pop;

  // output FIFO
  logic         fifo_wen;
  logic [6:0]   fifo_waddr;
  logic [127:0] fifo_wdata;
  logic         fifo_ren;
  logic [6:0]   fifo_raddr;
  logic [127:0] fifo_rdata;

  // lane interfaces
  logic              bc_valid;
  logic [1:0]        bc_kind;
  logic [255:0]      bc_data;
  logic [3:0]        bc_free;
  logic [3:0]        cand_valid;
  logic [3:0]        cand_ready;
  logic [68:0]       cand_data;
  logic [3:0]        cost_valid;
  logic [3:0][36:0]  cost_data;
  logic [3:0]        sel_valid;
  logic [3:0][2:0]   sel_data;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0][127:0] out_data;
  logic [3:0]        out_last;
  logic [3:0][7:0]   lane_scan_out;

  cu_in u_cu_in (
    .clk           (clk),
    .pin_rst_n     (rst_n),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .cu_valid      (cu_valid),
    .cu_ready      (cu_ready),
    .cu_data       (cu_data),
    .cu_last       (cu_last),
    .cub_ce        (cub_ce),
    .cub_we        (cub_we),
    .cub_addr      (cub_addr),
    .cub_wdata     (cub_wdata),
    .rd_req        (rd_req),
    .rd_grant      (rd_grant),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_wcode    (head_wcode),
    .head_hcode    (head_hcode),
    .head_tag      (head_tag),
    .head_full     (head_full),
    .head_qp       (head_qp),
    .head_lambda   (head_lambda),
    .head_cshift   (head_cshift),
    .head_vset     (head_vset),
    .head_release  (head_release),
    .table_valid   (table_valid),
    .table_data    (table_data),
    .dispatch_idle (dispatch_idle),
    .lanes_idle    (lanes_idle)
  );

  // CU buffer, two macros side by side
  sram_cub u_cub0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (cub_ce),
    .we      (cub_we),
    .addr    (cub_addr),
    .wdata   (cub_wdata[127:0]),
    .rdata   (cub_rdata[127:0])
  );

  sram_cub u_cub1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (cub_ce),
    .we      (cub_we),
    .addr    (cub_addr),
    .wdata   (cub_wdata[255:128]),
    .rdata   (cub_rdata[255:128])
  );

  dispatch u_dispatch (
    .clk           (clk),
    .pin_rst_n     (rst_n),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_wcode    (head_wcode),
    .head_hcode    (head_hcode),
    .head_tag      (head_tag),
    .head_full     (head_full),
    .head_qp       (head_qp),
    .head_lambda   (head_lambda),
    .head_cshift   (head_cshift),
    .head_vset     (head_vset),
    .head_release  (head_release),
    .rd_req        (rd_req),
    .rd_grant      (rd_grant),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .cub_rdata     (cub_rdata),
    .table_valid   (table_valid),
    .table_data    (table_data),
    .dispatch_idle (dispatch_idle),
    .dec_ready     (dec_ready),
    .dec_slot      (dec_slot),
    .cu_start      (cu_start),
    .cu_tag        (cu_tag),
    .cu_full       (cu_full),
    .cu_qp         (cu_qp),
    .cu_wcode      (cu_wcode),
    .cu_hcode      (cu_hcode),
    .cu_vset       (cu_vset),
    .bc_free       (bc_free),
    .bc_valid      (bc_valid),
    .bc_kind       (bc_kind),
    .bc_data       (bc_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data)
  );

  // lanes, west to east
  sbt_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_data    (bc_data),
    .bc_free    (bc_free[0]),
    .cand_valid (cand_valid[0]),
    .cand_ready (cand_ready[0]),
    .cand_data  (cand_data),
    .cost_valid (cost_valid[0]),
    .cost_data  (cost_data[0]),
    .cost_sat   (),
    .sel_valid  (sel_valid[0]),
    .sel_data   (sel_data[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_data   (out_data[0]),
    .out_last   (out_last[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (lane_scan_out[0])
  );

  sbt_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_data    (bc_data),
    .bc_free    (bc_free[1]),
    .cand_valid (cand_valid[1]),
    .cand_ready (cand_ready[1]),
    .cand_data  (cand_data),
    .cost_valid (cost_valid[1]),
    .cost_data  (cost_data[1]),
    .cost_sat   (),
    .sel_valid  (sel_valid[1]),
    .sel_data   (sel_data[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_data   (out_data[1]),
    .out_last   (out_last[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (lane_scan_out[1])
  );

  sbt_lane u_lane2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_data    (bc_data),
    .bc_free    (bc_free[2]),
    .cand_valid (cand_valid[2]),
    .cand_ready (cand_ready[2]),
    .cand_data  (cand_data),
    .cost_valid (cost_valid[2]),
    .cost_data  (cost_data[2]),
    .cost_sat   (),
    .sel_valid  (sel_valid[2]),
    .sel_data   (sel_data[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_data   (out_data[2]),
    .out_last   (out_last[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (lane_scan_out[2])
  );

  sbt_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_data    (bc_data),
    .bc_free    (bc_free[3]),
    .cand_valid (cand_valid[3]),
    .cand_ready (cand_ready[3]),
    .cand_data  (cand_data),
    .cost_valid (cost_valid[3]),
    .cost_data  (cost_data[3]),
    .cost_sat   (),
    .sel_valid  (sel_valid[3]),
    .sel_data   (sel_data[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_data   (out_data[3]),
    .out_last   (out_last[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (lane_scan_out[3])
  );

  decide u_decide (
    .clk         (clk),
    .pin_rst_n   (rst_n),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .dec_ready   (dec_ready),
    .dec_slot    (dec_slot),
    .cu_start    (cu_start),
    .cu_tag      (cu_tag),
    .cu_full     (cu_full),
    .cu_qp       (cu_qp),
    .cu_wcode    (cu_wcode),
    .cu_hcode    (cu_hcode),
    .cu_vset     (cu_vset),
    .lanes_idle  (lanes_idle),
    .cost_valid  (cost_valid),
    .cost_data   (cost_data),
    .sel_valid   (sel_valid),
    .sel_data    (sel_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .ord_valid   (ord_valid),
    .ord_decided (ord_decided),
    .ord_packet  (ord_packet),
    .ord_lane    (ord_lane),
    .ord_pop     (ord_pop)
  );

  out_stage u_out_stage (
    .clk         (clk),
    .pin_rst_n   (rst_n),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .ord_valid   (ord_valid),
    .ord_decided (ord_decided),
    .ord_packet  (ord_packet),
    .ord_lane    (ord_lane),
    .ord_pop     (ord_pop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .fifo_wen    (fifo_wen),
    .fifo_waddr  (fifo_waddr),
    .fifo_wdata  (fifo_wdata),
    .fifo_ren    (fifo_ren),
    .fifo_raddr  (fifo_raddr),
    .fifo_rdata  (fifo_rdata),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .lvl_last    (lvl_last)
  );

  // output FIFO, two macros side by side
  rf_trp u_ofifo0 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (fifo_ren),
    .raddr   (fifo_raddr),
    .rdata   (fifo_rdata[63:0]),
    .wen     (fifo_wen),
    .waddr   (fifo_waddr),
    .wdata   (fifo_wdata[63:0]),
    .wmask   ({64{1'b1}})
  );

  rf_trp u_ofifo1 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (fifo_ren),
    .raddr   (fifo_raddr),
    .rdata   (fifo_rdata[127:64]),
    .wen     (fifo_wen),
    .waddr   (fifo_waddr),
    .wdata   (fifo_wdata[127:64]),
    .wmask   ({64{1'b1}})
  );

  // lane chains pass through, top chains 32 to 35 are stitched after placement
  assign scan_out = {4'd0, lane_scan_out};

endmodule
