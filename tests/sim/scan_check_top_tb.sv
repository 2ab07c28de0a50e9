`timescale 1ns / 1ps

module scan_check_top_tb;

  localparam real Period = 10.0;
  localparam int Chains = 36;
  localparam int MaxCycles = 8192;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  logic [Chains-1:0] stream [MaxCycles];
  string             pattern_file;
  int                cycles;

  // functional inputs idle, outputs other than scan_out left open
  sbt_rdo dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cu_valid  (1'b0),
    .cu_ready  (),
    .cu_data   (256'd0),
    .cu_last   (1'b0),
    .res_valid (),
    .res_ready (1'b1),
    .res_data  (),
    .lvl_valid (),
    .lvl_ready (1'b1),
    .lvl_data  (),
    .lvl_last  (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(Period / 2) clk = ~clk;

  // Bit c of the stream goes onto scan_in just before sample c, so a chain of
  // n flops shows bit c - n in sample c.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "+patterns and +cycles are needed");
    end
    if (cycles > MaxCycles) $fatal(1, "at most %0d cycles", MaxCycles);
    $readmemh(pattern_file, stream, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = stream[cycle];
      #(Period / 4);
      $display("SO %0d %b", cycle, scan_out);
    end
    $display("scan check done");
    $finish;
  end

endmodule
