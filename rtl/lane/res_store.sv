module res_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_buf,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_buf,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic         ce [2];
  logic         we [2];
  logic [5:0]   addr [2];
  logic [255:0] rdata [2];
  logic         rd_buf_q;

  // a buffer is never written and read in one cycle, so the write simply wins
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign we[b] = wr_en && wr_buf == 1'(b);
    assign ce[b] = we[b] || (rd_en && rd_buf == 1'(b));
    assign addr[b] = we[b] ? wr_addr : rd_addr;
  end

  sram_res u_res0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   (wr_data),
    .rdata   (rdata[0])
  );

  sram_res u_res1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   (wr_data),
    .rdata   (rdata[1])
  );

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_buf_q <= rd_buf;
    end
  end

  assign rd_data = rd_buf_q ? rdata[1] : rdata[0];

endmodule
