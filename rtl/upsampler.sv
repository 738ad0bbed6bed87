module upsampler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic         row_slot,
  input  logic [87:0]  row_data,

  output logic         beat_valid,
  input  logic         beat_take,
  output logic         beat_slot,
  output logic [2:0]   beat_index,
  output logic [255:0] beat_data
);

  // 4-tap half-pixel filter, rounded and clipped to a pixel
  function automatic logic [7:0] half_pixel(logic [7:0] outer_first, logic [7:0] inner_first,
                                            logic [7:0] inner_second, logic [7:0] outer_second);
    logic signed [13:0] inner_sum;
    logic signed [13:0] outer_sum;
    logic signed [13:0] total;
    inner_sum = 14'(inner_first) + 14'(inner_second);
    outer_sum = 14'(outer_first) + 14'(outer_second);
    total = (inner_sum <<< 3) + inner_sum - outer_sum + 14'sd8;
    total = total >>> 4;
    if (total < 0) begin
      return 8'd0;
    end else if (total > 14'sd255) begin
      return 8'd255;
    end
    return total[7:0];
  endfunction

  // horizontal pass: byte j of a base row is column j - 1
  logic [15:0][7:0] horizontal;
  logic [10:0][7:0] base_pixel;

  assign base_pixel = row_data;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      horizontal[2 * column] = base_pixel[column + 1];
      horizontal[2 * column + 1] = half_pixel(base_pixel[column], base_pixel[column + 1], base_pixel[column + 2],
                                              base_pixel[column + 3]);
    end
  end

  // four filtered rows, newest in place 3; the valid ones fill places 4 - row_count to 3
  logic [3:0][15:0][7:0] rows;
  logic [2:0]            row_count;
  logic                  block_slot;
  logic [2:0]            next_index;
  logic                  produce;
  logic                  last_beat;
  logic                  take_row;

  assign produce = row_count == 3'd4 && (!beat_valid || beat_take);
  assign last_beat = produce && next_index == 3'd7;
  assign row_ready = row_count < 3'd4 || produce;
  assign take_row = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (take_row) begin
      rows <= {horizontal, rows[3:1]};
      block_slot <= row_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 3'd0;
      next_index <= 3'd0;
    end else begin
      if (last_beat) begin
        row_count <= {2'b00, take_row};
      end else begin
        row_count <= row_count + {2'b00, take_row} - {2'b00, produce};
      end
      if (produce) begin
        next_index <= next_index + 3'd1;
      end
    end
  end

  // vertical pass: beat k holds rows 2k and 2k + 1 of the upsampled block
  logic [15:0][7:0] vertical;

  always_comb begin
    for (int column = 0; column < 16; column++) begin
      vertical[column] = half_pixel(rows[0][column], rows[1][column], rows[2][column], rows[3][column]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (produce) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      beat_data <= {vertical, rows[1]};
      beat_slot <= block_slot;
      beat_index <= next_index;
    end
  end

endmodule
