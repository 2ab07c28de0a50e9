module sram_res (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic mem_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (mem_clk)
  );

  fakeram7_64x256 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // functional edges carry an access
  // Before the first reset the enable and the gated clock may be unknown, so
  // only a clean rising edge is checked.
  always_ff @(posedge mem_clk) begin
    if (mem_clk === 1'b1 && test_en === 1'b0) begin
      assert (ce);
    end
  end

endmodule
