module kept_region (
  input  logic [2:0] cand,
  input  logic [1:0] wcode,
  input  logic [1:0] hcode,
  output logic [2:0] width_log,
  output logic [2:0] height_log,
  output logic [4:0] x0,
  output logic [4:0] y0,
  output logic       hor_dct,
  output logic       ver_dct,
  output logic       pass1_horizontal
);

  logic       quarter;
  logic       horizontal_split;
  logic       position;
  logic [2:0] cu_width_log;
  logic [2:0] cu_height_log;
  logic [5:0] cu_width;
  logic [5:0] cu_height;

  assign quarter = cand[2];
  assign horizontal_split = cand[1];
  assign position = cand[0];
  assign cu_width_log = {1'b0, wcode} + 3'd3;
  assign cu_height_log = {1'b0, hcode} + 3'd3;
  assign cu_width = 6'd1 << cu_width_log;
  assign cu_height = 6'd1 << cu_height_log;

  always_comb begin
    width_log = cu_width_log;
    height_log = cu_height_log;
    x0 = 5'd0;
    y0 = 5'd0;
    if (horizontal_split) begin
      height_log = quarter ? cu_height_log - 3'd2 : cu_height_log - 3'd1;
      if (position) begin
        y0 = quarter ? 5'((cu_height >> 1) + (cu_height >> 2)) : 5'(cu_height >> 1);
      end
    end else begin
      width_log = quarter ? cu_width_log - 3'd2 : cu_width_log - 3'd1;
      if (position) begin
        x0 = quarter ? 5'((cu_width >> 1) + (cu_width >> 2)) : 5'(cu_width >> 1);
      end
    end
  end

  // position 1 takes DST-VII both ways
  assign hor_dct = !horizontal_split && !position;
  assign ver_dct = horizontal_split && !position;

  assign pass1_horizontal = width_log >= height_log;

endmodule
