module kernel_gen #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              valid,
  input  logic              first,
  input  logic              active,
  input  logic [4:0]        base,
  input  logic              input_odd,
  input  logic              transposed,
  input  logic              dct,
  input  logic [2:0]        len_log,
  output logic [6:0]        magnitude,
  output logic              negative
);

  // first-row magnitudes a[m] of DST-VII, with a[0] = 0 and zeros past m = N
  localparam logic [7:0] A4 [0:7] = '{
    8'd0, 8'd29, 8'd55, 8'd74, 8'd84, 8'd0, 8'd0, 8'd0
  };
  localparam logic [7:0] A8 [0:15] = '{
    8'd0, 8'd17, 8'd32, 8'd46, 8'd60, 8'd71, 8'd78, 8'd85,
    8'd86, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0
  };
  localparam logic [7:0] A16 [0:31] = '{
    8'd0, 8'd8, 8'd17, 8'd25, 8'd33, 8'd40, 8'd48, 8'd55,
    8'd62, 8'd68, 8'd73, 8'd77, 8'd81, 8'd85, 8'd87, 8'd88,
    8'd88, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0
  };
  localparam logic [7:0] A32 [0:63] = '{
    8'd0, 8'd4, 8'd9, 8'd13, 8'd17, 8'd21, 8'd26, 8'd30,
    8'd34, 8'd38, 8'd42, 8'd46, 8'd50, 8'd53, 8'd56, 8'd60,
    8'd63, 8'd66, 8'd68, 8'd72, 8'd74, 8'd77, 8'd78, 8'd80,
    8'd82, 8'd84, 8'd85, 8'd86, 8'd87, 8'd88, 8'd89, 8'd90,
    8'd90, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0
  };
  localparam bit LANE_ODD = (LANE % 2) == 1;

  logic [7:0] length;
  logic [7:0] modulus;
  logic [5:0] index;
  logic [7:0] odd_index;
  logic [7:0] dct_origin;
  logic [7:0] start_x;
  logic [7:0] start_step;

  // a group starts on a multiple of its size, so base + LANE needs no carry
  assign length = 8'd1 << len_log;
  assign modulus = {length[5:0], 2'b10};
  assign index = {1'b0, base} | 6'(LANE);
  assign odd_index = {1'b0, index, 1'b1};
  assign dct_origin = LANE_ODD ? length + length + length + 8'd1 : length;

  // phase x = (2k + 1)(n + 1) mod (4N + 2) at the first input of a group
  always_comb begin
    start_x = 8'd0;
    start_step = 8'd0;
    if (active) begin
      if (!transposed && !dct) begin
        start_x = odd_index;
        start_step = odd_index;
      end else if (!transposed) begin
        // DCT-VIII walks the DST-VII row backwards from n = N - 1
        start_x = dct_origin - 8'(index);
        start_step = modulus - odd_index;
      end else if (!dct) begin
        start_x = 8'(index) + 8'd1;
        start_step = (8'(index) + 8'd1) << 1;
      end else begin
        start_x = length - 8'(index);
        start_step = {length[6:0] - 7'(index), 1'b0};
      end
    end
  end

  logic [7:0] phase;
  logic [7:0] step;
  logic [8:0] phase_sum;
  logic [7:0] phase_next;
  logic       phase_odd;
  logic       phase_transposed;
  logic       phase_dct;
  logic [2:0] phase_len_log;

  assign phase_sum = {1'b0, phase} + {1'b0, step};
  assign phase_next = (phase_sum >= {1'b0, modulus}) ? 8'(phase_sum - {1'b0, modulus}) : phase_sum[7:0];

  always_ff @(posedge clk) begin
    if (valid) begin
      phase <= first ? start_x : phase_next;
      if (first) begin
        step <= start_step;
      end
      phase_odd <= input_odd;
      phase_transposed <= transposed;
      phase_dct <= dct;
      phase_len_log <= len_log;
    end
  end

  // fold the phase onto a[m] and its sign, one quarter of the period at a time
  logic [7:0] phase_length;
  logic [7:0] half_period;
  logic       in_first;
  logic       in_second;
  logic       in_third;
  logic [7:0] folded;
  logic       phase_negative;

  assign phase_length = 8'd1 << phase_len_log;
  assign half_period = {phase_length[6:0], 1'b1};
  assign in_first = phase <= phase_length;
  assign in_second = phase < half_period;
  assign in_third = phase <= half_period + phase_length;

  always_comb begin
    if (in_first) begin
      folded = phase;
    end else if (in_second) begin
      folded = half_period - phase;
    end else if (in_third) begin
      folded = phase - half_period;
    end else begin
      folded = {half_period[6:0], 1'b0} - phase;
    end
  end

  assign phase_negative = !in_second ^ (phase_dct && (phase_transposed ? phase_odd : LANE_ODD));

  logic [5:0] magnitude_index;
  logic       magnitude_negative;
  logic [2:0] magnitude_len_log;

  always_ff @(posedge clk) begin
    magnitude_index <= folded[5:0];
    magnitude_negative <= phase_negative;
    magnitude_len_log <= phase_len_log;
  end

  // magnitude table
  logic [7:0] table_value;

  always_comb begin
    case (magnitude_len_log)
      3'd2: table_value = A4[magnitude_index[2:0]];
      3'd3: table_value = A8[magnitude_index[3:0]];
      3'd4: table_value = A16[magnitude_index[4:0]];
      default: table_value = A32[magnitude_index];
    endcase
  end

  always_ff @(posedge clk) begin
    magnitude <= table_value[6:0];
    negative <= magnitude_negative;
  end

endmodule
