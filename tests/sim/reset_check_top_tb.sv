`timescale 1ns / 1ps

module reset_check_top_tb;

  localparam real Period = 0.8888;
  localparam int ResetCycles = 4;
  localparam int QuietCycles = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cu_valid = 1'b0;
  logic [255:0] cu_data = '0;
  logic         cu_last = 1'b0;
  logic         res_ready = 1'b1;
  logic         lvl_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  wire          cu_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          lvl_valid;
  wire  [127:0] lvl_data;
  wire          lvl_last;
  wire  [35:0]  scan_out;

  sbt_rdo dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cu_valid  (cu_valid),
    .cu_ready  (cu_ready),
    .cu_data   (cu_data),
    .cu_last   (cu_last),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .lvl_valid (lvl_valid),
    .lvl_ready (lvl_ready),
    .lvl_data  (lvl_data),
    .lvl_last  (lvl_last),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(Period / 2) clk = ~clk;

  // first failing cycle of each item, 0 while it holds
  int first_low = 0;
  int first_unknown = 0;
  int unknown_cycles = 0;
  int first_offer = 0;
  string low_text;
  string unknown_text;
  string offer_text;
  logic ready_at_first_beat;
  int after_cycles;

  function automatic string outputs();
    return $sformatf("cu_ready %b res_valid %b lvl_valid %b lvl_last %b", cu_ready, res_valid, lvl_valid, lvl_last);
  endfunction

  // Cycle n runs from the n-th rising edge to the next. rst_n is sampled low at
  // edges 1 to 4 and rises in cycle 4, so cycles 4 to 6 are the three after the
  // rise, and a beat offered in cycle 7, the fourth, is taken at edge 8.
  initial begin
    if (!$value$plusargs("cycles=%d", after_cycles)) after_cycles = 64;

    for (int cycle = 1; cycle <= ResetCycles + QuietCycles + after_cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);

      // handshake outputs low in reset and the quiet cycles
      if (cycle < ResetCycles + QuietCycles && first_low == 0 &&
          (cu_ready !== 1'b0 || res_valid !== 1'b0 || lvl_valid !== 1'b0)) begin
        first_low = cycle;
        low_text = outputs();
      end

      // lvl_last has no reset value and is judged once the reset has ended
      if ($isunknown({cu_ready, res_valid, lvl_valid}) || (cycle >= ResetCycles && $isunknown(lvl_last))) begin
        unknown_cycles++;
        if (first_unknown == 0) begin
          first_unknown = cycle;
          unknown_text = outputs();
        end
      end

      // nothing to offer with idle inputs
      if (first_offer == 0 && (res_valid !== 1'b0 || lvl_valid !== 1'b0)) begin
        first_offer = cycle;
        offer_text = outputs();
      end

      if (cycle == ResetCycles + QuietCycles) ready_at_first_beat = cu_ready;
      if (cycle == ResetCycles) rst_n = 1'b1;
    end

    if (first_low == 0) $display("PASS reset_values: cu_ready, res_valid and lvl_valid low in cycles 1 to %0d",
                                 ResetCycles + QuietCycles - 1);
    else $display("FAIL reset_values: cycle %0d: %s", first_low, low_text);
    if (first_unknown == 0) $display("PASS known: control outputs known in every cycle to cycle %0d",
                                     ResetCycles + QuietCycles + after_cycles);
    else $display("FAIL known: unknown in %0d cycles, the first is cycle %0d: %s", unknown_cycles, first_unknown,
                  unknown_text);
    if (first_offer == 0) $display("PASS idle: res_valid and lvl_valid stay low with idle inputs");
    else $display("FAIL idle: cycle %0d: %s", first_offer, offer_text);
    if (ready_at_first_beat === 1'b1) $display("PASS first_beat: cu_ready high in cycle %0d", ResetCycles + QuietCycles);
    else $display("FAIL first_beat: cu_ready %b in cycle %0d", ready_at_first_beat, ResetCycles + QuietCycles);
    $display("reset check done");
    $finish;
  end

endmodule
