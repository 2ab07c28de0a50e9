module quantizer (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                job_load,
  input  logic [5:0]          job_qp,
  input  logic [16:0]         job_lambda,
  input  logic [3:0]          job_cshift,
  input  logic [3:0]          job_lsum,
  input  logic [255:0]        rate_table,

  input  logic                in_valid,
  input  logic                in_last,
  input  logic signed [15:0]  in_coef,

  output logic                bm_valid,
  output logic                bm_last,
  output logic [15:0]         bm_metric [4],
  output logic                bm_clipped,
  output logic [14:0]         bm_t0,
  output logic                bm_sign,
  output logic                active
);

  localparam int STAGES = 10;

  // per-candidate settings
  logic [14:0] qs_q;
  logic [3:0]  per_q;
  logic [16:0] delta_q;
  logic [16:0] lambda_q;
  logic [3:0]  cshift_q;
  logic [3:0]  lsum_q;
  logic [3:0]  per_next;
  logic [2:0]  rem_next;
  logic [14:0] qs_next;
  logic [6:0]  ls_next;

  assign per_next = 4'(job_qp / 6);
  assign rem_next = 3'(job_qp % 6);

  always_comb begin
    case (rem_next)
      3'd0: qs_next = 15'd26214;
      3'd1: qs_next = 15'd23302;
      3'd2: qs_next = 15'd20560;
      3'd3: qs_next = 15'd18396;
      3'd4: qs_next = 15'd16384;
      default: qs_next = 15'd14564;
    endcase
  end

  always_comb begin
    case (rem_next)
      3'd0: ls_next = 7'd40;
      3'd1: ls_next = 7'd45;
      3'd2: ls_next = 7'd51;
      3'd3: ls_next = 7'd57;
      3'd4: ls_next = 7'd64;
      default: ls_next = 7'd72;
    endcase
  end

  // Revision A1 puts a 2:1 select for quarter candidates in front of
  // lambda_q, so its input must stay a plain load from the job port.
  always_ff @(posedge clk) begin
    if (job_load) begin
      lambda_q <= job_lambda;
      qs_q <= qs_next;
      per_q <= per_next;
      delta_q <= 17'({10'd0, ls_next} << per_next);
      cshift_q <= job_cshift;
      lsum_q <= job_lsum;
    end
  end

  // valid and last along the pipeline
  logic [STAGES:1] valid_pipe;
  logic [STAGES:1] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_pipe <= {last_pipe[STAGES-1:1], in_last};
  end

  assign active = |valid_pipe;

  // s1 input register
  logic signed [15:0] coef_s1;

  always_ff @(posedge clk) begin
    coef_s1 <= in_coef;
  end

  // s2 magnitude and sign
  logic [14:0] a_s2;
  logic        sign_s2;
  logic [15:0] coef_abs;

  assign coef_abs = coef_s1[15] ? 16'(-coef_s1) : 16'(coef_s1);

  always_ff @(posedge clk) begin
    a_s2 <= coef_abs[15] ? 15'h7fff : coef_abs[14:0];
    sign_s2 <= coef_s1[15];
  end

  // s3 scaling product
  logic [14:0] t0_scaled;
  logic [14:0] t0_fraction_unused;
  logic [14:0] t0_scaled_s3;
  logic [14:0] a_s3;
  logic        sign_s3;

  assign {t0_scaled, t0_fraction_unused} = a_s2 * qs_q;

  always_ff @(posedge clk) begin
    t0_scaled_s3 <= t0_scaled;
    a_s3 <= a_s2;
    sign_s3 <= sign_s2;
  end

  // s4 quantization index t0
  logic [14:0] t0_s4;
  logic [14:0] a_s4;
  logic        sign_s4;

  always_ff @(posedge clk) begin
    t0_s4 <= t0_scaled_s3 >> per_q;
    a_s4 <= a_s3;
    sign_s4 <= sign_s3;
  end

  // s5 reconstruction product and the four candidate magnitudes
  // Index order of every four-entry array is 2q + p.
  logic [13:0] low_q0;
  logic [13:0] low_q1;
  logic [13:0] magnitude_next [4];
  logic [1:0]  recon_select_next [4];
  logic [20:0] recon_product;
  logic [10:0] recon_product_unused;
  logic [20:0] recon_product_s5;
  logic [13:0] magnitude_s5 [4];
  logic [1:0]  recon_select_s5 [4];
  logic        t0_zero_s5;
  logic [14:0] t0_s5;
  logic [14:0] a_s5;
  logic        sign_s5;

  assign low_q0 = t0_s4[14:1];
  assign low_q1 = 14'((t0_s4 + 15'd1) >> 1);

  // recon_select is the reconstruction index less t0, plus one
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (low_q0[0] == p[0]) begin
        magnitude_next[p] = low_q0;
        recon_select_next[p] = t0_s4[0] ? 2'd0 : 2'd1;
      end else begin
        magnitude_next[p] = low_q0 + 14'd1;
        recon_select_next[p] = t0_s4[0] ? 2'd2 : 2'd3;
      end
      if (low_q1[0] == p[0]) begin
        magnitude_next[2 + p] = low_q1;
        recon_select_next[2 + p] = t0_s4[0] ? 2'd1 : 2'd0;
      end else begin
        magnitude_next[2 + p] = low_q1 + 14'd1;
        recon_select_next[2 + p] = t0_s4[0] ? 2'd3 : 2'd2;
      end
    end
  end

  // t0 * delta stays below 2**21 for every magnitude and QP
  assign {recon_product_unused, recon_product} = t0_s4 * delta_q;

  always_ff @(posedge clk) begin
    recon_product_s5 <= recon_product;
    magnitude_s5 <= magnitude_next;
    recon_select_s5 <= recon_select_next;
    t0_zero_s5 <= t0_s4 == 15'd0;
    t0_s5 <= t0_s4;
    a_s5 <= a_s4;
    sign_s5 <= sign_s4;
  end

  // s6 reconstructions at t0 - 1 to t0 + 2 and the rate table entries
  // The four magnitudes lie within low_q0 to low_q0 + 2, so their escape
  // counts share one base and differ by at most 2.
  logic [21:0] recon_sum [4];
  logic [15:0] recon_s6 [4];
  logic [3:0]  table_index [4];
  logic [7:0]  table_entry_s6 [4];
  logic [13:0] escape_base;
  logic [13:0] escape_base_s6;
  logic [13:0] escape_count [4];
  logic [1:0]  escape_extra_s6 [4];
  logic [1:0]  recon_select_s6 [4];
  logic [14:0] t0_s6;
  logic [14:0] a_s6;
  logic        sign_s6;

  assign recon_sum[0] = 22'(recon_product_s5) - 22'(delta_q) + 22'd16;
  assign recon_sum[1] = 22'(recon_product_s5) + 22'd16;
  assign recon_sum[2] = 22'(recon_product_s5) + 22'(delta_q) + 22'd16;
  assign recon_sum[3] = 22'(recon_product_s5) + 22'({delta_q, 1'b0}) + 22'd16;

  assign escape_base = (magnitude_s5[0] > 14'd15 && magnitude_s5[1] > 14'd15) ? 14'(t0_s5[14:1]) - 14'd15 : 14'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      table_index[k] = (magnitude_s5[k] > 14'd15) ? 4'd15 : magnitude_s5[k][3:0];
      escape_count[k] = (magnitude_s5[k] > 14'd15) ? magnitude_s5[k] - 14'd15 : 14'd0;
    end
  end

  // t0 = 0 takes reconstruction 0 for the Q1 zero level
  always_ff @(posedge clk) begin
    recon_s6[0] <= t0_zero_s5 ? 16'd0 : recon_sum[0][20:5];
    recon_s6[1] <= recon_sum[1][20:5];
    recon_s6[2] <= recon_sum[2][20:5];
    recon_s6[3] <= recon_sum[3][20:5];
    for (int k = 0; k < 4; k++) begin
      table_entry_s6[k] <= rate_table[128 * (k / 2) + 8 * table_index[k] +: 8];
      escape_extra_s6[k] <= 2'(escape_count[k] - escape_base);
    end
    escape_base_s6 <= escape_base;
    recon_select_s6 <= recon_select_s5;
    t0_s6 <= t0_s5;
    a_s6 <= a_s5;
    sign_s6 <= sign_s5;
  end

  // s7 errors and the lambda products
  // The error lies within +-3648 for every magnitude and QP, so 13 bits hold it.
  logic signed [12:0] error_s7 [4];
  logic [24:0]        lambda_entry_s7 [4];
  logic [30:0]        lambda_escape_s7;
  logic [1:0]         escape_extra_s7 [4];
  logic [14:0]        t0_s7;
  logic               sign_s7;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      error_s7[k] <= 13'(17'(a_s6) - 17'(recon_s6[recon_select_s6[k]]));
      lambda_entry_s7[k] <= lambda_q * table_entry_s6[k];
    end
    lambda_escape_s7 <= lambda_q * escape_base_s6;
    escape_extra_s7 <= escape_extra_s6;
    t0_s7 <= t0_s6;
    sign_s7 <= sign_s6;
  end

  // s8 squared errors and the rate term
  logic [23:0]        error_square_s8 [4];
  logic [29:0]        rate_term_s8 [4];
  logic [30:0]        lambda_escape [4];
  logic [33:0]        lambda_rate [4];
  logic signed [25:0] error_square [4];
  logic [14:0]        t0_s8;
  logic               sign_s8;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lambda_escape[k] = lambda_escape_s7 + 31'(escape_extra_s7[k][0] ? lambda_q : 17'd0) + 31'({escape_extra_s7[k][1] ? lambda_q : 17'd0, 1'b0});
      lambda_rate[k] = 34'(lambda_entry_s7[k]) + {lambda_escape[k], 3'd0};
      error_square[k] = error_s7[k] * error_s7[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      error_square_s8[k] <= error_square[k][23:0];
      rate_term_s8[k] <= lambda_rate[k][33:4];
    end
    t0_s8 <= t0_s7;
    sign_s8 <= sign_s7;
  end

  // s9 distortion in the sample domain plus rate
  logic [38:0] distortion_scaled [4];
  logic [30:0] metric_sum_s9 [4];
  logic [14:0] t0_s9;
  logic        sign_s9;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      distortion_scaled[k] = 39'(error_square_s8[k]) << lsum_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      metric_sum_s9[k] <= 31'(distortion_scaled[k][38:10]) + 31'(rate_term_s8[k]);
    end
    t0_s9 <= t0_s8;
    sign_s9 <= sign_s8;
  end

  // s10 cost shift and clip
  logic [30:0] metric_shifted [4];
  logic [3:0]  metric_over;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      metric_shifted[k] = metric_sum_s9[k] >> cshift_q;
      metric_over[k] = |metric_shifted[k][30:16];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      bm_metric[k] <= metric_over[k] ? 16'hffff : metric_shifted[k][15:0];
    end
    bm_clipped <= |metric_over;
    bm_t0 <= t0_s9;
    bm_sign <= sign_s9;
  end

  assign bm_valid = valid_pipe[STAGES];
  assign bm_last = last_pipe[STAGES];

endmodule
