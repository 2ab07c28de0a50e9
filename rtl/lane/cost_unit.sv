module cost_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  input  logic [3:0]   job_lsum,
  input  logic [3:0]   job_cshift,
  input  logic [31:0]  job_ekept,
  input  logic [31:0]  job_erem,

  input  logic         in_valid,
  input  logic signed [15:0] in_coef,

  input  logic         bm_valid,
  input  logic         bm_clipped,

  input  logic         end_valid,
  input  logic [19:0]  end_metric,
  input  logic [31:0]  offset,
  input  logic         offset_saturated,

  output logic         result_valid,
  output logic [31:0]  result_cost,
  output logic         result_saturated,
  output logic         active
);

  // settings
  logic [3:0] lsum_q;
  logic [3:0] cshift_q;

  always_ff @(posedge clk) begin
    if (start) begin
      lsum_q <= job_lsum;
      cshift_q <= job_cshift;
    end
  end

  // energy of the kept coefficients
  logic               square_valid;
  logic               accumulate_valid;
  logic signed [15:0] coef_q;
  logic [30:0]        square;
  logic               square_unused;
  logic [30:0]        square_q;
  logic [38:0]        coef_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
      accumulate_valid <= square_valid;
    end
  end

  assign {square_unused, square} = coef_q * coef_q;

  always_ff @(posedge clk) begin
    coef_q <= in_coef;
    square_q <= square;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      coef_energy <= '0;
    end else if (accumulate_valid) begin
      coef_energy <= coef_energy + 39'(square_q);
    end
  end

  // clipped branch metrics
  logic clipped;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      clipped <= 1'b0;
    end else if (bm_valid & bm_clipped) begin
      clipped <= 1'b1;
    end
  end

  // final sum over four cycles
  logic [3:0]  final_stage;
  logic [43:0] coef_energy_scaled;
  logic [9:0]  coef_energy_fraction_unused;
  logic [43:0] kept_coef_energy;
  logic [32:0] trellis_cost;
  logic        trellis_saturated;
  logic [31:0] zeroed_energy;
  logic [32:0] tail_sum;
  logic [32:0] tail_energy;
  logic [33:0] cost_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_stage <= '0;
    end else begin
      final_stage <= {final_stage[2:0], end_valid};
    end
  end

  assign {coef_energy_scaled, coef_energy_fraction_unused} = 54'(coef_energy) << lsum_q;

  always_ff @(posedge clk) begin
    if (end_valid) begin
      kept_coef_energy <= coef_energy_scaled;
      trellis_cost <= 33'(offset) + 33'(end_metric);
      trellis_saturated <= offset_saturated | clipped;
    end
  end

  always_ff @(posedge clk) begin
    if (final_stage[0]) begin
      zeroed_energy <= (44'(job_ekept) > kept_coef_energy) ? job_ekept - kept_coef_energy[31:0] : 32'd0;
    end
  end

  assign tail_sum = 33'(job_erem) + 33'(zeroed_energy);

  always_ff @(posedge clk) begin
    if (final_stage[1]) begin
      tail_energy <= tail_sum >> cshift_q;
    end
  end

  assign cost_sum = 34'(trellis_cost) + 34'(tail_energy);

  always_ff @(posedge clk) begin
    if (final_stage[2]) begin
      result_cost <= (|cost_sum[33:32]) ? 32'hffffffff : cost_sum[31:0];
      result_saturated <= trellis_saturated | (|cost_sum[33:32]);
    end
  end

  assign result_valid = final_stage[3];
  assign active = in_valid | square_valid | accumulate_valid | end_valid | (|final_stage);

endmodule
