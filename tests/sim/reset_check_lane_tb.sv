`timescale 1ns / 1ps

module reset_check_lane_tb;

  localparam real Period = 0.8888;
  localparam int ResetCycles = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic [1:0]   bc_kind = '0;
  logic [255:0] bc_data = '0;
  logic         cand_valid = 1'b0;
  logic [68:0]  cand_data = '0;
  logic         sel_valid = 1'b0;
  logic [2:0]   sel_data = '0;
  logic         out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          bc_free;
  wire          cand_ready;
  wire          cost_valid;
  wire  [36:0]  cost_data;
  wire          cost_sat;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire  [7:0]   scan_out;

  sbt_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_data    (bc_data),
    .bc_free    (bc_free),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .cost_sat   (cost_sat),
    .sel_valid  (sel_valid),
    .sel_data   (sel_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(Period / 2) clk = ~clk;

  int first_unknown = 0;
  int unknown_cycles = 0;
  int first_offer = 0;
  string unknown_text;
  string offer_text;
  logic [1:0] free_at_end;
  int after_cycles;

  function automatic string outputs();
    return $sformatf("bc_free %b cand_ready %b cost_valid %b cost_sat %b out_valid %b out_last %b",
                     bc_free, cand_ready, cost_valid, cost_sat, out_valid, out_last);
  endfunction

  // The lane has no reset values of its own in the specification, so its
  // outputs are judged from cycle 4, the first in which rst_n is high.
  initial begin
    if (!$value$plusargs("cycles=%d", after_cycles)) after_cycles = 64;

    for (int cycle = 1; cycle <= ResetCycles + after_cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);

      if (cycle >= ResetCycles && $isunknown({bc_free, cand_ready, cost_valid, cost_sat, out_valid, out_last})) begin
        unknown_cycles++;
        if (first_unknown == 0) begin
          first_unknown = cycle;
          unknown_text = outputs();
        end
      end

      // no cost and no level beat without a candidate
      if (cycle >= ResetCycles && first_offer == 0 && (cost_valid !== 1'b0 || out_valid !== 1'b0)) begin
        first_offer = cycle;
        offer_text = outputs();
      end

      free_at_end = {bc_free, cand_ready};
      if (cycle == ResetCycles) rst_n = 1'b1;
    end

    if (first_unknown == 0) $display("PASS known: control outputs known from cycle %0d to cycle %0d",
                                     ResetCycles, ResetCycles + after_cycles);
    else $display("FAIL known: unknown in %0d cycles, the first is cycle %0d: %s", unknown_cycles, first_unknown,
                  unknown_text);
    if (first_offer == 0) $display("PASS idle: cost_valid and out_valid stay low with idle inputs");
    else $display("FAIL idle: cycle %0d: %s", first_offer, offer_text);
    if (free_at_end === 2'b11) $display("PASS free: bc_free and cand_ready high in cycle %0d", ResetCycles + after_cycles);
    else $display("FAIL free: bc_free %b cand_ready %b in cycle %0d", free_at_end[1], free_at_end[0],
                  ResetCycles + after_cycles);
    $display("reset check done");
    $finish;
  end

endmodule
