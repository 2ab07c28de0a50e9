module level_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         offer_valid,
  input  logic [2:0]   offer_cand,
  input  logic [1:0]   offer_slot,
  input  logic [31:0]  offer_cost,
  input  logic [5:0]   offer_qp,
  input  logic [7:0]   offer_tag,
  output logic         offer_wins,

  input  logic         write_valid,
  input  logic [7:0]   write_index,
  input  logic signed [15:0] write_level,
  input  logic         write_quantizer,

  input  logic         lvl_rd_en,
  input  logic [7:0]   lvl_rd_index,
  output logic signed [15:0] lvl_rd_level,
  output logic         lvl_rd_q,
  input  logic         lvl_free,

  output logic         held_valid,
  output logic [1:0]   held_slot,
  output logic [2:0]   held_cand,
  output logic [31:0]  held_cost,
  output logic [5:0]   held_qp,
  output logic [7:0]   held_tag
);

  // held candidate, compared by (cost, candidate)
  assign offer_wins = !held_valid || (offer_cost < held_cost) || (offer_cost == held_cost && offer_cand < held_cand);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (offer_valid && offer_wins) begin
      held_valid <= 1'b1;
    end else if (lvl_free) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid && offer_wins) begin
      held_slot <= offer_slot;
      held_cand <= offer_cand;
      held_cost <= offer_cost;
      held_qp <= offer_qp;
      held_tag <= offer_tag;
    end
  end

  // levels, four to a word
  logic [63:0] write_mask;
  logic [63:0] read_data;
  logic [1:0]  read_position;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      write_mask[16 * position +: 16] = {16{write_index[1:0] == 2'(position)}};
    end
  end

  rf_lvl u_lvl (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (lvl_rd_en),
    .raddr   (lvl_rd_index[7:2]),
    .rdata   (read_data),
    .wen     (write_valid),
    .waddr   (write_index[7:2]),
    .wdata   ({4{write_level}}),
    .wmask   (write_mask)
  );

  always_ff @(posedge clk) begin
    if (lvl_rd_en) begin
      read_position <= lvl_rd_index[1:0];
    end
  end

  assign lvl_rd_level = read_data[16 * read_position +: 16];

  // quantizer of every held level
  logic [255:0] quantizer_bits;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      quantizer_bits[write_index] <= write_quantizer;
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_rd_en) begin
      lvl_rd_q <= quantizer_bits[lvl_rd_index];
    end
  end

  // checks wait for the first reset, because simulation may start from any state
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // u_lvl reads only on lvl_rd_en, so its output holds in between
  logic        read_enable_q;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    read_enable_q <= lvl_rd_en;
    read_data_q <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && !read_enable_q) begin
      assert (read_data === read_data_q);
    end
  end

  // an emit and a traceback never use u_lvl in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && !scan_en) begin
      assert (!(lvl_rd_en && write_valid));
    end
  end

endmodule
