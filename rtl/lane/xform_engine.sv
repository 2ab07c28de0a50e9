module xform_engine
  import sbt_pkg::*;
#(
  // 4 or 8: a group of outputs starts on an even index and fits one out_ beat
  parameter int LANES = N_MULT
) (
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst,
  output logic                clock_en,

  input  logic                fwd_start,
  input  logic [2:0]          fwd_cand,
  input  logic [1:0]          fwd_wcode,
  input  logic [1:0]          fwd_hcode,
  input  logic                fwd_buf,
  input  logic                inv_start,
  input  logic [2:0]          inv_cand,
  input  logic [1:0]          inv_wcode,
  input  logic [1:0]          inv_hcode,
  output logic                busy,
  output logic                idle,
  output logic                res_reading,
  output logic                lvl_reads_done,

  output logic                res_rd_en,
  output logic                res_rd_buf,
  output logic [5:0]          res_rd_addr,
  input  logic [255:0]        res_rd_data,

  output logic                trp0_ren,
  output logic [6:0]          trp0_raddr,
  input  logic [63:0]         trp0_rdata,
  output logic                trp0_wen,
  output logic [6:0]          trp0_waddr,
  output logic [63:0]         trp0_wdata,
  output logic [63:0]         trp0_wmask,

  output logic                trp1_ren,
  output logic [6:0]          trp1_raddr,
  input  logic [63:0]         trp1_rdata,
  output logic                trp1_wen,
  output logic [6:0]          trp1_waddr,
  output logic [63:0]         trp1_wdata,
  output logic [63:0]         trp1_wmask,

  output logic                lvl_req,
  output logic [7:0]          lvl_index,
  input  logic signed [15:0]  dq_sample,

  output logic                coef_valid,
  input  logic                coef_ready,
  output logic signed [15:0]  coef_data,
  output logic [7:0]          coef_index,
  output logic                coef_last,

  output logic                recon_valid,
  input  logic                recon_ready,
  output logic signed [15:0]  recon_data
);

  localparam int LANE_LOG = (LANES >= 8) ? 3 : 2;

  localparam logic [1:0] PASS1 = 2'd0;
  localparam logic [1:0] PASS2 = 2'd1;
  localparam logic [1:0] PASSA = 2'd2;
  localparam logic [1:0] PASSB = 2'd3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SETUP = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic       run;
  logic       freeze;
  logic       active;
  logic       active_pipe;
  logic       holder_empty;
  logic       second_pass_clear;
  logic       start_held;
  logic       start_held_forward;
  logic       start_request;
  logic       start_forward;

  // job
  logic [1:0] state;
  logic [1:0] pass;
  logic [2:0] job_cand;
  logic [1:0] job_wcode;
  logic [1:0] job_hcode;
  logic       job_buf;

  logic [2:0] width_log;
  logic [2:0] height_log;
  logic [4:0] x0;
  logic [4:0] y0;
  logic       hor_dct;
  logic       ver_dct;
  logic       horizontal;

  kept_region u_region (
    .cand             (job_cand),
    .wcode            (job_wcode),
    .hcode            (job_hcode),
    .width_log        (width_log),
    .height_log       (height_log),
    .x0               (x0),
    .y0               (y0),
    .hor_dct          (hor_dct),
    .ver_dct          (ver_dct),
    .pass1_horizontal (horizontal)
  );

  logic [2:0] n1_log;
  logic [2:0] n2_log;
  logic [2:0] k1_log;
  logic [2:0] k2_log;
  logic [2:0] kw_log;
  logic [2:0] kh_log;
  logic [2:0] cu_width_log;

  assign n1_log = horizontal ? width_log : height_log;
  assign n2_log = horizontal ? height_log : width_log;
  assign k1_log = (n1_log > 3'd4) ? 3'd4 : n1_log;
  assign k2_log = (n2_log > 3'd4) ? 3'd4 : n2_log;
  assign kw_log = (width_log > 3'd4) ? 3'd4 : width_log;
  assign kh_log = (height_log > 3'd4) ? 3'd4 : height_log;
  assign cu_width_log = {1'b0, job_wcode} + 3'd3;

  // Pass settings are decoded for the pass about to run, in the set-up cycle
  // after a start and in the drain before the second pass, and held in
  // registers while it runs.
  logic [1:0] next_pass;
  logic [2:0] vec_log;
  logic [2:0] out_log;
  logic [2:0] in_log;
  logic [2:0] next_len_log;
  logic       next_dct;
  logic [3:0] next_shift;
  logic [2:0] next_group_log;
  logic [4:0] next_vec_max;
  logic [4:0] next_in_max;
  logic [4:0] next_group_max;

  assign next_pass = (state == DRAIN) ? pass + 2'd1 : pass;

  always_comb begin
    case (next_pass)
      PASS1: begin
        vec_log = n2_log;
        out_log = k1_log;
        in_log = n1_log;
        next_len_log = n1_log;
        next_dct = horizontal ? hor_dct : ver_dct;
        next_shift = {1'b0, n1_log} + 4'd1;
      end
      PASS2: begin
        vec_log = k1_log;
        out_log = k2_log;
        in_log = n2_log;
        next_len_log = n2_log;
        next_dct = horizontal ? ver_dct : hor_dct;
        next_shift = {1'b0, n2_log} + 4'd6;
      end
      PASSA: begin
        vec_log = kw_log;
        out_log = height_log;
        in_log = kh_log;
        next_len_log = height_log;
        next_dct = ver_dct;
        next_shift = 4'd7;
      end
      default: begin
        vec_log = height_log;
        out_log = width_log;
        in_log = kw_log;
        next_len_log = width_log;
        next_dct = hor_dct;
        next_shift = 4'd10;
      end
    endcase
  end

  assign next_group_log = (out_log > 3'(LANE_LOG)) ? 3'(LANE_LOG) : out_log;
  assign next_vec_max = 5'((6'd1 << vec_log) - 6'd1);
  assign next_in_max = 5'((6'd1 << in_log) - 6'd1);
  assign next_group_max = 5'((6'd1 << out_log) - (6'd1 << next_group_log));

  logic [2:0] len_log;
  logic       dct;
  logic       transposed;
  logic       descending;
  logic [3:0] shift;
  logic       clip;
  logic [2:0] group_log;
  logic [4:0] group_size;
  logic [4:0] vec_max;
  logic [4:0] in_max;
  logic [4:0] group_max;
  logic       read_horizontal;
  logic [4:0] read_x0;
  logic [4:0] read_y0;
  logic [2:0] read_width_log;
  logic [2:0] read_kw_log;
  logic [2:0] kept_width_log;

  always_ff @(posedge gclk) begin
    if (state == SETUP || state == DRAIN) begin
      len_log <= next_len_log;
      dct <= next_dct;
      transposed <= next_pass[1];
      descending <= next_pass == PASS2;
      shift <= next_shift;
      clip <= next_pass != PASSB;
      group_log <= next_group_log;
      vec_max <= next_vec_max;
      in_max <= next_in_max;
      group_max <= next_group_max;
      read_horizontal <= horizontal;
      read_x0 <= x0;
      read_y0 <= y0;
      read_width_log <= cu_width_log;
      read_kw_log <= kw_log;
      kept_width_log <= horizontal ? k1_log : k2_log;
    end
  end

  assign group_size = 5'd1 << group_log;

  // issue counters
  logic [4:0] vec;
  logic [4:0] group;
  logic [4:0] sample;
  logic       last_in;
  logic       last_group;
  logic       last_vec;

  assign last_in = sample == in_max;
  assign last_group = descending ? (group == 5'd0) : (group == group_max);
  assign last_vec = descending ? (vec == 5'd0) : (vec == vec_max);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      pass <= PASS1;
    end else begin
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= SETUP;
            pass <= start_forward ? PASS1 : PASSA;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          if (last_in && last_group && last_vec) begin
            state <= (pass == PASS1 || pass == PASSA) ? DRAIN : IDLE;
          end
        end
        default: begin
          if (!active_pipe && second_pass_clear) begin
            state <= RUN;
            pass <= pass + 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state == IDLE && start_request) begin
      job_cand <= start_forward ? fwd_cand : inv_cand;
      job_wcode <= start_forward ? fwd_wcode : inv_wcode;
      job_hcode <= start_forward ? fwd_hcode : inv_hcode;
      job_buf <= fwd_buf;
    end
  end

  // A start that meets a frozen pipeline is held until the clock runs again,
  // because ticking the engine for it would move the frozen stages without
  // their push. The job fields stay valid until the next start.

  assign start_request = fwd_start || inv_start || start_held;
  assign start_forward = fwd_start || (start_held && start_held_forward);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_held <= 1'b0;
      start_held_forward <= 1'b0;
    end else if (state == IDLE && start_request && !freeze) begin
      start_held <= 1'b0;
    end else if (fwd_start || inv_start) begin
      start_held <= 1'b1;
      start_held_forward <= fwd_start;
    end
  end

  // the first pass counts up, pass 2 counts down in trellis order
  always_ff @(posedge gclk) begin
    if (state == RUN) begin
      if (!last_in) begin
        sample <= sample + 5'd1;
      end else begin
        sample <= 5'd0;
        if (!last_group) begin
          group <= descending ? group - group_size : group + group_size;
        end else begin
          group <= descending ? group_max : 5'd0;
          vec <= descending ? vec - 5'd1 : vec + 5'd1;
        end
      end
    end else begin
      sample <= 5'd0;
      vec <= (next_pass == PASS2) ? next_vec_max : 5'd0;
      group <= (next_pass == PASS2) ? next_group_max : 5'd0;
    end
  end

  // read address
  logic [4:0] column;
  logic [4:0] row;
  logic [9:0] raster;
  logic [7:0] read_addr;
  logic [3:0] read_lane;

  assign column = read_x0 + (read_horizontal ? sample : vec);
  assign row = read_y0 + (read_horizontal ? vec : sample);
  assign raster = ({5'd0, row} << read_width_log) + {5'd0, column};

  always_comb begin
    case (pass)
      PASS1: begin
        read_addr = {2'b00, raster[9:4]};
        read_lane = raster[3:0];
      end
      PASS2: begin
        read_addr = {2'b00, vec[3:0], sample[3:2]};
        read_lane = {2'b00, sample[1:0]};
      end
      PASSA: begin
        read_addr = 8'({3'd0, sample} << read_kw_log) + {3'd0, vec};
        read_lane = 4'd0;
      end
      default: begin
        read_addr = {1'b0, vec, sample[3:2]};
        read_lane = {2'b00, sample[1:0]};
      end
    endcase
  end

  // Every token carries its pass settings, so that the next job can enter
  // the pipeline behind the last tokens of the previous one.
  typedef struct packed {
    logic [1:0] pass;
    logic       buffer;
    logic       transposed;
    logic       dct;
    logic [2:0] len_log;
    logic [2:0] group_log;
    logic [3:0] shift;
    logic       clip;
    logic       horizontal;
    logic [2:0] width_log;
  } settings_t;

  settings_t cfg;

  assign cfg = '{
    pass: pass,
    buffer: job_buf,
    transposed: transposed,
    dct: dct,
    len_log: len_log,
    group_log: group_log,
    shift: shift,
    clip: clip,
    horizontal: read_horizontal,
    width_log: kept_width_log
  };

  // pipeline tokens, stages 1 to 9
  logic [9:1] valid;
  logic [8:1] first;
  logic [9:1] last;
  logic [4:0] vec_at [9:1];
  logic [4:0] group_at [9:1];
  logic       odd_at [3:1];
  logic [3:0] lane_at [2:1];
  settings_t  cfg_at [9:1];
  logic [7:0] read_addr_q;

  assign active_pipe = |valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], state == RUN};
    end
  end

  always_ff @(posedge gclk) begin
    first <= {first[7:1], sample == 5'd0};
    last <= {last[8:1], last_in};
    vec_at[1] <= vec;
    group_at[1] <= group;
    odd_at[1] <= sample[0];
    lane_at[1] <= read_lane;
    cfg_at[1] <= cfg;
    read_addr_q <= read_addr;
    for (int s = 2; s <= 9; s++) begin
      vec_at[s] <= vec_at[s - 1];
      group_at[s] <= group_at[s - 1];
      cfg_at[s] <= cfg_at[s - 1];
    end
    for (int s = 2; s <= 3; s++) begin
      odd_at[s] <= odd_at[s - 1];
    end
    lane_at[2] <= lane_at[1];
  end

  // memory reads go out only on cycles in which the pipeline advances
  assign res_rd_en = valid[1] && run && cfg_at[1].pass == PASS1;
  assign res_rd_buf = cfg_at[1].buffer;
  assign res_rd_addr = read_addr_q[5:0];
  assign trp0_ren = valid[1] && run && cfg_at[1].pass == PASS2;
  assign trp0_raddr = read_addr_q[6:0];
  assign trp1_ren = valid[1] && run && cfg_at[1].pass == PASSB;
  assign trp1_raddr = read_addr_q[6:0];
  assign lvl_req = valid[1] && run && cfg_at[1].pass == PASSA;
  assign lvl_index = read_addr_q;

  // dq_sample comes from the dequantizer's last stage without a register of
  // its own, so the operand register serves both sources.
  logic               slow;
  logic signed [15:0] fetched;
  logic signed [15:0] operand;

  always_ff @(posedge gclk) begin
    case (cfg_at[2].pass)
      PASS1: fetched <= res_rd_data[16 * lane_at[2] +: 16];
      PASS2: fetched <= trp0_rdata[16 * lane_at[2][1:0] +: 16];
      default: fetched <= trp1_rdata[16 * lane_at[2][1:0] +: 16];
    endcase
    operand <= slow ? dq_sample : fetched;
  end

  // Pass A waits three more stages for the dequantizer, so its tokens meet
  // the kernel and the multipliers at stage 7 instead of stage 4. The
  // pipeline is empty whenever the pass changes to or from pass A.
  logic                 kernel_valid;
  logic                 kernel_first;
  logic [4:0]           kernel_base;
  logic                 kernel_odd;
  settings_t            kernel_cfg;
  logic                 product_valid;
  logic                 product_first;
  settings_t            product_cfg;
  settings_t            acc_cfg;
  logic                 acc_valid;
  logic                 acc_last;
  logic [4:0]           acc_vec;
  logic [4:0]           acc_group;

  always_ff @(posedge gclk) begin
    if (rst) begin
      slow <= 1'b0;
    end else if (state == IDLE) begin
      slow <= start_request && !start_forward;
    end else if (state == DRAIN && !active_pipe && second_pass_clear) begin
      slow <= 1'b0;
    end
  end

  // the kernel inputs are the token of stage 1, or of stage 4 in pass A
  always_ff @(posedge gclk) begin
    if (rst) begin
      kernel_valid <= 1'b0;
    end else begin
      kernel_valid <= slow ? valid[3] : state == RUN;
    end
  end

  always_ff @(posedge gclk) begin
    kernel_first <= slow ? first[3] : sample == 5'd0;
    kernel_base <= slow ? group_at[3] : group;
    kernel_odd <= slow ? odd_at[3] : sample[0];
    kernel_cfg <= slow ? cfg_at[3] : cfg;
  end
  assign product_valid = slow ? valid[8] : valid[5];
  assign product_first = slow ? first[8] : first[5];
  assign product_cfg = slow ? cfg_at[7] : cfg_at[4];
  assign acc_valid = slow ? valid[9] : valid[6];
  assign acc_last = slow ? last[9] : last[6];
  assign acc_cfg = slow ? cfg_at[9] : cfg_at[6];
  assign acc_vec = slow ? vec_at[9] : vec_at[6];
  assign acc_group = slow ? group_at[9] : group_at[6];

  // kernels, multipliers and accumulators
  // The kernel sign is applied when the product is accumulated, which keeps
  // the negation out of the kernel table and the multiplier.
  logic [6:0]         magnitude [LANES];
  logic               negative [LANES];
  logic signed [22:0] product [LANES];
  logic               product_negative [LANES];
  logic signed [27:0] acc [LANES];
  logic [10:0]        rounding;

  always_ff @(posedge gclk) begin
    rounding <= 11'd1 << (product_cfg.shift - 4'd1);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [7:0]  factor;
    logic signed [27:0] base;
    logic signed [27:0] term;

    kernel_gen #(
      .LANE (l)
    ) u_kernel (
      .clk        (gclk),
      .valid      (kernel_valid),
      .first      (kernel_first),
      .active     (l < (1 << kernel_cfg.group_log)),
      .base       (kernel_base),
      .input_odd  (kernel_odd),
      .transposed (kernel_cfg.transposed),
      .dct        (kernel_cfg.dct),
      .len_log    (kernel_cfg.len_log),
      .magnitude  (magnitude[l]),
      .negative   (negative[l])
    );

    assign factor = {1'b0, magnitude[l]};
    assign base = product_first ? {17'd0, rounding} : acc[l];
    assign term = product_negative[l] ? ~28'(product[l]) : 28'(product[l]);

    always_ff @(posedge gclk) begin
      product[l] <= operand * factor;
      product_negative[l] <= negative[l];
      if (product_valid) begin
        acc[l] <= base + term + 28'(product_negative[l]);
      end
    end
  end

  // scaled outputs of a finished group
  logic               group_done;
  logic signed [15:0] result [LANES];

  assign group_done = acc_valid && acc_last;

  for (genvar l = 0; l < LANES; l++) begin : g_result
    logic signed [27:0] scaled;

    assign scaled = acc[l] >>> acc_cfg.shift;
    assign result[l] = (acc_cfg.clip && scaled > 28'sd32767) ? 16'sh7fff :
                       (acc_cfg.clip && scaled < -28'sd32768) ? 16'sh8000 : scaled[15:0];
  end

  // holder: two banks of one group each, drained one value a cycle
  logic               bank_busy [2];
  logic [1:0]         bank_pass [2];
  logic [2:0]         bank_group_log [2];
  logic               bank_horizontal [2];
  logic [2:0]         bank_width_log [2];
  logic [4:0]         bank_vec [2];
  logic [4:0]         bank_group [2];
  logic signed [15:0] bank_value [2][LANES];
  logic               push_bank;
  logic               pop_bank;
  logic [3:0]         pop_count;
  logic [3:0]         pop_last;
  logic [3:0]         pop_lane;
  logic               push;
  logic               pop;
  logic               out_valid;
  logic [1:0]         out_pass;
  logic               out_taken;
  logic signed [15:0] out_value;
  logic [4:0]         out_outer;
  logic [3:0]         out_inner;
  logic [7:0]         out_index;
  logic               out_last;
  logic [4:0]         pop_outer;
  logic [4:0]         pop_inner;
  logic               pop_horizontal;
  logic [2:0]         pop_width_log;
  logic               pop_descending;

  assign push = group_done && run;
  assign freeze = group_done && bank_busy[push_bank];
  assign pop_last = 4'((5'd1 << bank_group_log[pop_bank]) - 5'd1);
  assign pop_descending = bank_pass[pop_bank] == PASS1 || bank_pass[pop_bank] == PASS2;
  assign pop_lane = pop_descending ? pop_last - pop_count : pop_count;
  assign pop = bank_busy[pop_bank] && (!out_valid || out_taken);
  assign pop_outer = bank_group[pop_bank] | 5'(pop_lane);
  assign pop_inner = bank_vec[pop_bank];
  assign pop_horizontal = bank_horizontal[pop_bank];
  assign pop_width_log = bank_width_log[pop_bank];
  assign holder_empty = !bank_busy[0] && !bank_busy[1] && !out_valid;

  always_comb begin
    case (out_pass)
      PASS2: out_taken = coef_ready;
      PASSB: out_taken = recon_ready;
      default: out_taken = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy[0] <= 1'b0;
      bank_busy[1] <= 1'b0;
      push_bank <= 1'b0;
      pop_bank <= 1'b0;
      pop_count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        bank_busy[push_bank] <= 1'b1;
        push_bank <= !push_bank;
      end
      if (pop) begin
        if (pop_count == pop_last) begin
          bank_busy[pop_bank] <= 1'b0;
          pop_bank <= !pop_bank;
          pop_count <= 4'd0;
        end else begin
          pop_count <= pop_count + 4'd1;
        end
      end
      if (pop) begin
        out_valid <= 1'b1;
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      bank_pass[push_bank] <= acc_cfg.pass;
      bank_group_log[push_bank] <= acc_cfg.group_log;
      bank_horizontal[push_bank] <= acc_cfg.horizontal;
      bank_width_log[push_bank] <= acc_cfg.width_log;
      bank_vec[push_bank] <= acc_vec;
      bank_group[push_bank] <= acc_group;
      for (int l = 0; l < LANES; l++) begin
        bank_value[push_bank][l] <= result[l];
      end
    end
    if (pop) begin
      out_pass <= bank_pass[pop_bank];
      out_value <= bank_value[pop_bank][pop_lane[LANE_LOG-1:0]];
      out_outer <= pop_outer;
      out_inner <= pop_inner[3:0];
      out_index <= pop_horizontal ? (8'(pop_outer) << pop_width_log) | 8'(pop_inner)
                                  : (8'(pop_inner) << pop_width_log) | 8'(pop_outer);
      out_last <= pop_outer == 5'd0 && pop_inner == 5'd0;
    end
  end

  // The second pass may start while the holder still writes the end of the
  // first, but it must never read a word in a cycle that writes it. With
  // fewer than N values left, every write still to come goes to the last
  // word of a vector of the second pass, which that vector reads from its
  // input N - 4 on. Pass 1 pops each group from its highest output down,
  // because pass 2 reads the highest vector first, and pass A pops upwards
  // for pass B, which reads the lowest first.
  logic [4:0] held_values;
  logic [4:0] bank_left [2];
  logic [4:0] second_inputs;

  for (genvar b = 0; b < 2; b++) begin : g_left
    assign bank_left[b] = !bank_busy[b] ? 5'd0
                        : (5'd1 << bank_group_log[b]) - ((pop_bank == 1'(b)) ? 5'(pop_count) : 5'd0);
  end

  assign held_values = bank_left[0] + bank_left[1] + 5'(out_valid);

  always_ff @(posedge gclk) begin
    if (state == SETUP) begin
      second_inputs <= (pass == PASS1) ? 5'((6'd1 << n2_log) - 6'd1) : 5'((6'd1 << kw_log) - 6'd1);
    end
  end

  assign second_pass_clear = held_values <= second_inputs;

  // transpose writes
  logic [63:0] lane_mask;

  assign lane_mask = 64'hffff << (16 * out_inner[1:0]);

  assign trp0_wen = out_valid && out_pass == PASS1;
  assign trp0_waddr = {1'b0, out_outer[3:0], out_inner[3:2]};
  assign trp0_wdata = {4{out_value}};
  assign trp0_wmask = lane_mask;
  assign trp1_wen = out_valid && out_pass == PASSA;
  assign trp1_waddr = {out_outer, out_inner[3:2]};
  assign trp1_wdata = {4{out_value}};
  assign trp1_wmask = lane_mask;

  // coefficients in trellis order, raster index in the kept block
  assign coef_valid = out_valid && out_pass == PASS2;
  assign coef_data = out_value;
  assign coef_index = out_index;
  assign coef_last = out_last;

  assign recon_valid = out_valid && out_pass == PASSB;
  assign recon_data = out_value;

  // checks wait for the first reset, because simulation may start from any state
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // interface rules
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(fwd_start && inv_start));
      if (fwd_start) begin
        assert (idle);
      end
      if (inv_start) begin
        assert (!busy);
      end
    end
  end

  // pass A has no back-pressure, and the dequantizer cannot be held
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(freeze && slow));
    end
  end

  // The engine clock stops while a finished group waits for a free bank,
  // which holds every stage in place. Reads of memories on the free clock are
  // masked with run for the same reason.
  assign active = state != IDLE || active_pipe;
  assign run = active && !freeze;
  assign clock_en = run || (start_request && !freeze);
  assign busy = active || !holder_empty || start_held;
  assign idle = state == IDLE && !start_held;
  assign res_reading = (state != IDLE && pass == PASS1) || (start_held && start_held_forward);
  assign lvl_reads_done = pass == PASSB;

endmodule
