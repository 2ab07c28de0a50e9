`timescale 1ns / 1ps

module scan_check_lane_tb;

  localparam real Period = 10.0;
  localparam int Chains = 8;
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
  sbt_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (1'b0),
    .bc_kind    (2'd0),
    .bc_data    (256'd0),
    .bc_free    (),
    .cand_valid (1'b0),
    .cand_ready (),
    .cand_data  (69'd0),
    .cost_valid (),
    .cost_data  (),
    .cost_sat   (),
    .sel_valid  (1'b0),
    .sel_data   (3'd0),
    .out_valid  (),
    .out_ready  (1'b1),
    .out_data   (),
    .out_last   (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
