module trellis (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,

  input  logic         bm_valid,
  input  logic         bm_last,
  input  logic [15:0]  bm_metric [4],
  input  logic [14:0]  bm_t0,
  input  logic         bm_sign,

  output logic         end_valid,
  output logic [19:0]  end_metric,
  output logic [1:0]   end_state,
  output logic [8:0]   end_count,
  output logic [31:0]  offset,
  output logic         offset_saturated,
  output logic         active,

  output logic         step_write,
  output logic [7:0]   step_index,
  output logic [14:0]  step_t0,
  output logic         step_sign,
  output logic [3:0]   step_decision
);

  localparam logic [19:0] INF = 20'h40000;

  logic [19:0] path_metric [4];
  logic        loop_valid;
  logic        loop_last;

  // minimum of the current path metrics, lower state on ties
  logic [5:0]  metric_order;
  logic [3:0]  metric_least;
  logic [19:0] metric_minimum;

  assign metric_order[0] = path_metric[0] <= path_metric[1];
  assign metric_order[1] = path_metric[0] <= path_metric[2];
  assign metric_order[2] = path_metric[0] <= path_metric[3];
  assign metric_order[3] = path_metric[1] <= path_metric[2];
  assign metric_order[4] = path_metric[1] <= path_metric[3];
  assign metric_order[5] = path_metric[2] <= path_metric[3];

  assign metric_least[0] = metric_order[0] & metric_order[1] & metric_order[2];
  assign metric_least[1] = !metric_order[0] & metric_order[3] & metric_order[4];
  assign metric_least[2] = !metric_order[1] & !metric_order[3] & metric_order[5];
  assign metric_least[3] = !metric_order[2] & !metric_order[4] & !metric_order[5];

  always_comb begin
    metric_minimum = '0;
    for (int s = 0; s < 4; s++) begin
      metric_minimum = metric_minimum | (path_metric[s] & {20{metric_least[s]}});
    end
  end

  // renormalization from the metrics two steps back
  // While the previous coefficient is in the loop the registers still hold
  // pm[i-2]. After a gap, its minimum was saved when that step ran.
  logic [8:0]  renorm_count;
  logic [19:0] renorm_saved_minimum;
  logic [19:0] renorm_previous;
  logic [19:0] renorm_minimum;
  logic [19:0] renorm_value;
  logic        renorm_early;
  logic signed [17:0] branch_renorm_next [4];

  assign renorm_early = renorm_count < 9'd2;
  assign renorm_minimum = renorm_early ? 20'd0 : (loop_valid ? metric_minimum : renorm_saved_minimum);
  assign renorm_value = renorm_minimum - renorm_previous;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      branch_renorm_next[k] = 18'(signed'({5'b00000, bm_metric[k]}) + signed'({1'b0, renorm_previous}) - signed'({1'b0, renorm_minimum}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      renorm_count <= '0;
    end else if (bm_valid) begin
      renorm_count <= renorm_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      renorm_previous <= '0;
    end else if (bm_valid) begin
      renorm_previous <= renorm_value;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_valid) begin
      renorm_saved_minimum <= metric_minimum;
    end
  end

  // offset register outside the loop
  logic offset_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_add <= 1'b0;
    end else begin
      offset_add <= bm_valid;
    end
  end

  logic [32:0] offset_sum;

  assign offset_sum = {1'b0, offset} + 33'(renorm_previous);

  always_ff @(posedge clk) begin
    if (start) begin
      offset <= '0;
      offset_saturated <= 1'b0;
    end else if (offset_add) begin
      offset <= offset_sum[32] ? 32'hffffffff : offset_sum[31:0];
      offset_saturated <= offset_saturated | offset_sum[32];
    end
  end

  // loop inputs
  // The compare needs only the branch difference of each quantizer, which
  // does not depend on the renormalization.
  logic signed [17:0] branch_metric [4];
  logic signed [16:0] branch_difference [2];
  logic signed [16:0] branch_difference_negated [2];
  logic [14:0]        loop_t0;
  logic               loop_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= bm_valid;
    end
  end

  always_ff @(posedge clk) begin
    loop_last <= bm_last;
    branch_metric <= branch_renorm_next;
    for (int q = 0; q < 2; q++) begin
      branch_difference[q] <= signed'({1'b0, bm_metric[2 * q + 1]}) - signed'({1'b0, bm_metric[2 * q]});
      branch_difference_negated[q] <= signed'({1'b0, bm_metric[2 * q]}) - signed'({1'b0, bm_metric[2 * q + 1]});
    end
    loop_t0 <= bm_t0;
    loop_sign <= bm_sign;
  end

  // add-compare-select
  // State s' has predecessors 2(s' mod 2) and 2(s' mod 2) + 1, both on
  // quantizer s' mod 2. The lower one takes parity s' / 2.
  logic [19:0]        acs_lower_sum [4];
  logic [19:0]        acs_upper_sum [4];
  logic signed [21:0] acs_difference [4];
  logic [3:0]         acs_upper_wins;
  logic [19:0]        acs_metric [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      acs_lower_sum[s] = 20'(signed'({1'b0, path_metric[2 * (s % 2)]}) + branch_metric[2 * (s % 2) + s / 2]);
      acs_upper_sum[s] = 20'(signed'({1'b0, path_metric[2 * (s % 2) + 1]}) + branch_metric[2 * (s % 2) + 1 - s / 2]);
      if (s / 2 == 0) begin
        acs_difference[s] = signed'({2'b00, path_metric[2 * (s % 2) + 1]}) - signed'({2'b00, path_metric[2 * (s % 2)]}) + 22'(branch_difference[s % 2]);
      end else begin
        acs_difference[s] = signed'({2'b00, path_metric[2 * (s % 2) + 1]}) - signed'({2'b00, path_metric[2 * (s % 2)]}) + 22'(branch_difference_negated[s % 2]);
      end
      acs_upper_wins[s] = acs_difference[s][21];
      acs_metric[s] = acs_upper_wins[s] ? acs_upper_sum[s] : acs_lower_sum[s];
    end
  end

  // The path metrics take their own clock gate, so that no hold select
  // stands in the loop.
  logic metric_clk;

  clock_gate u_metric_gate (
    .clk     (free_clk),
    .en      (loop_valid | start | !rst_n),
    .test_en (scan_en),
    .gclk    (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    path_metric[0] <= start ? 20'd0 : acs_metric[0];
    path_metric[1] <= start ? INF : acs_metric[1];
    path_metric[2] <= start ? INF : acs_metric[2];
    path_metric[3] <= start ? INF : acs_metric[3];
  end

  // step entries for the traceback
  // The decisions are registered before they leave, so that the step memory
  // and its multiplexer stay off the loop.
  logic [8:0]  step_count;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      step_count <= '0;
    end else if (loop_valid) begin
      step_count <= step_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_write <= 1'b0;
    end else begin
      step_write <= loop_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_index <= step_count[7:0];
    step_decision <= acs_upper_wins;
    step_t0 <= loop_t0;
    step_sign <= loop_sign;
  end

  // end state and metric
  logic end_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      end_pending <= loop_valid & loop_last;
      end_valid <= end_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pending) begin
      end_metric <= metric_minimum;
      end_state <= {metric_least[2] | metric_least[3], metric_least[1] | metric_least[3]};
      end_count <= step_count;
    end
  end

  assign active = bm_valid | loop_valid | step_write | offset_add | end_pending | end_valid;

endmodule
