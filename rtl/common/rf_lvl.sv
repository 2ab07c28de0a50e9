module rf_lvl (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  // each port has its own gate
  clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_mem (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // functional edges carry an access
  // Before the first reset the enables and the gated clocks may be unknown,
  // so only a clean rising edge is checked.
  always_ff @(posedge read_clk) begin
    if (read_clk === 1'b1 && test_en === 1'b0) begin
      assert (ren);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clk === 1'b1 && test_en === 1'b0) begin
      assert (wen);
    end
  end

endmodule
