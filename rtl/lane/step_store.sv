module step_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_step,
  input  logic [14:0]  write_t0,
  input  logic         write_sign,
  input  logic [3:0]   write_decision,

  input  logic [7:0]   read_step,
  output logic [14:0]  read_t0,
  output logic         read_sign,
  output logic [3:0]   read_decision
);

  // one clock gate a row in place of an enable on every bit
  logic [255:0] row_enable;
  logic [255:0] row_clk;
  logic [19:0]  row_entry [256];

  for (genvar row = 0; row < 256; row++) begin : g_row
    logic [19:0] entry;

    assign row_enable[row] = (write_valid && write_step == 8'(row)) || !rst_n;

    clock_gate u_row_gate (
      .clk     (clk),
      .en      (row_enable[row]),
      .test_en (scan_en),
      .gclk    (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      entry <= {write_decision, write_sign, write_t0};
    end

    assign row_entry[row] = entry;
  end

  assign {read_decision, read_sign, read_t0} = row_entry[read_step];

endmodule
