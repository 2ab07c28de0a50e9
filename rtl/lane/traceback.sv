module traceback (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [1:0]   start_state,
  input  logic [8:0]   step_total,
  input  logic [7:0]   first_index,
  input  logic [7:0]   second_index,

  output logic         read_enable,
  output logic [7:0]   read_step,
  input  logic [14:0]  read_t0,
  input  logic         read_sign,
  input  logic [3:0]   read_decision,

  output logic         write_valid,
  output logic [7:0]   write_index,
  output logic signed [15:0] write_level,
  output logic         write_quantizer,
  output logic         busy,
  output logic         busy_next
);

  // block shape from the first two raster indices of the trellis order
  // Raster order descends when pass 1 ran vertically. Otherwise the second
  // index is one row of Kw below the first, and the traceback visits the
  // block column by column.
  logic [7:0] index_step;
  logic       raster_walk;
  logic [2:0] width_log_next;
  logic [3:0] count_log_next;
  logic       raster_walk_q;
  logic [2:0] width_log_q;
  logic [2:0] height_log_q;

  assign index_step = first_index - second_index;

  // a block that pass 1 crosses horizontally is 8 or 16 coefficients wide
  assign width_log_next = (index_step == 8'd8) ? 3'd3 : 3'd4;

  always_comb begin
    case (step_total)
      9'd32: count_log_next = 4'd5;
      9'd64: count_log_next = 4'd6;
      9'd128: count_log_next = 4'd7;
      default: count_log_next = 4'd8;
    endcase
  end

  assign raster_walk = index_step == 8'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      raster_walk_q <= raster_walk;
      width_log_q <= width_log_next;
      height_log_q <= 3'(count_log_next - 4'(width_log_next));
    end
  end

  // step reader
  // The steps are read in a fixed descending order, so the next address
  // never waits for the entry just read. The entry arrives one cycle after
  // its read, as the step memory has one cycle of read latency.
  logic       reading;
  logic       reading_next;
  logic [7:0] walk_count;

  assign reading_next = start || (reading && read_step != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= reading_next;
    end
  end

  assign read_enable = reading;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      walk_count <= '0;
    end else if (reading) begin
      walk_count <= walk_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_step <= 8'(step_total - 9'd1);
    end else if (reading) begin
      read_step <= read_step - 8'd1;
    end
  end

  // raster index of the step being read
  logic [7:0] walk_row;
  logic [7:0] walk_column;
  logic [7:0] walk_index;

  assign walk_row = walk_count & ((8'd1 << height_log_q) - 8'd1);
  assign walk_column = walk_count >> height_log_q;
  assign walk_index = raster_walk_q ? walk_count : ((walk_row << width_log_q) | walk_column);

  // step entry from the memory
  logic        entry_valid;
  logic [7:0]  entry_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= walk_index;
  end

  // state walk
  // A decision of 1 takes the upper predecessor 2(s' mod 2) + 1, whose
  // parity is the complement of s' / 2.
  logic [1:0] walk_state;
  logic       step_upper;
  logic [1:0] previous_state;
  logic       step_parity;

  assign step_upper = read_decision[walk_state];
  assign previous_state = {walk_state[0], step_upper};
  assign step_parity = walk_state[1] ^ step_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= 2'd0;
    end else if (start) begin
      walk_state <= start_state;
    end else if (entry_valid) begin
      walk_state <= previous_state;
    end
  end

  logic        level_valid;
  logic        level_quantizer;
  logic        level_parity;
  logic [14:0] level_t0;
  logic        level_sign;
  logic [7:0]  level_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_quantizer <= walk_state[0];
    level_parity <= step_parity;
    level_t0 <= read_t0;
    level_sign <= read_sign;
    level_index <= entry_index;
  end

  // level of the chosen quantizer and parity
  logic [13:0] magnitude_low;
  logic [13:0] magnitude;

  assign magnitude_low = 14'((level_t0 + 15'(level_quantizer)) >> 1);
  assign magnitude = (magnitude_low[0] == level_parity) ? magnitude_low : magnitude_low + 14'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= level_index;
    write_level <= level_sign ? -16'(magnitude) : 16'(magnitude);
    write_quantizer <= level_quantizer;
  end

  // busy until the last level is written
  assign busy_next = reading_next | reading | entry_valid | level_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
