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

  // The 4-tap filter takes two cycles in each pass. The first forms the inner sum b + c and the offset
  // b + c - a - d + 8, so that the second is a single addition, 8 (b + c) plus the offset, before the shift and
  // the clip.
  typedef struct packed {
    logic [8:0]         inner;
    logic signed [10:0] offset;
  } tap_sums_t;

  function automatic tap_sums_t tap_sums(logic [7:0] outer_first, logic [7:0] inner_first, logic [7:0] inner_second,
                                         logic [7:0] outer_second);
    tap_sums_t sums;
    sums.inner = 9'(inner_first) + 9'(inner_second);
    sums.offset = 11'(inner_first) + 11'(inner_second) - 11'(outer_first) - 11'(outer_second) + 11'sd8;
    return sums;
  endfunction

  function automatic logic [7:0] tap_finish(tap_sums_t sums);
    logic signed [13:0] total;
    total = (14'(sums.inner) <<< 3) + 14'(sums.offset);
    total = total >>> 4;
    if (total < 0) begin
      return 8'd0;
    end else if (total > 14'sd255) begin
      return 8'd255;
    end
    return total[7:0];
  endfunction

  // input row register, ahead of the filter and away from the base queue's read path
  logic             row_held;
  logic             row_held_slot;
  logic [10:0][7:0] base_pixel;
  logic             take_row;

  always_ff @(posedge clk) begin
    if (take_row) begin
      base_pixel <= row_data;
      row_held_slot <= row_slot;
    end
  end

  // horizontal pass, first cycle: byte j of a base row is column j - 1
  logic             horizontal_valid;
  logic             horizontal_slot;
  logic [7:0][7:0]  horizontal_whole;
  tap_sums_t [7:0]  horizontal_sums;

  always_ff @(posedge clk) begin
    if (row_held) begin
      horizontal_slot <= row_held_slot;
      for (int column = 0; column < 8; column++) begin
        horizontal_whole[column] <= base_pixel[column + 1];
        horizontal_sums[column] <= tap_sums(base_pixel[column], base_pixel[column + 1], base_pixel[column + 2],
                                            base_pixel[column + 3]);
      end
    end
  end

  // horizontal pass, second cycle: the filtered row goes into place 3 of the four rows
  logic [15:0][7:0] horizontal;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      horizontal[2 * column] = horizontal_whole[column];
      horizontal[2 * column + 1] = tap_finish(horizontal_sums[column]);
    end
  end

  // four filtered rows, newest in place 3; the valid ones fill places 4 - row_count to 3
  logic [3:0][15:0][7:0] rows;
  logic [2:0]            row_count;
  logic                  block_slot;
  logic [2:0]            next_index;
  logic                  vertical_valid;
  logic                  produce;
  logic                  last_beat;

  // One row at a time goes through the horizontal pass, and only while the window has room, so the rows stay as
  // they are from the cycle that starts a beat to the cycle that completes it.
  assign row_ready = !row_held && !horizontal_valid && row_count < 3'd4;
  assign take_row = row_valid && row_ready;
  assign produce = row_count == 3'd4 && !vertical_valid && !beat_valid;
  assign last_beat = produce && next_index == 3'd7;

  always_ff @(posedge clk) begin
    if (horizontal_valid) begin
      rows <= {horizontal, rows[3:1]};
      block_slot <= horizontal_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_held <= 1'b0;
      horizontal_valid <= 1'b0;
      row_count <= 3'd0;
      next_index <= 3'd0;
    end else begin
      row_held <= take_row;
      horizontal_valid <= row_held;
      if (last_beat) begin
        row_count <= 3'd0;
      end else if (produce) begin
        row_count <= row_count - 3'd1;
      end else if (horizontal_valid) begin
        row_count <= row_count + 3'd1;
      end
      if (produce) begin
        next_index <= next_index + 3'd1;
      end
    end
  end

  // vertical pass, first cycle: beat k holds rows 2k and 2k + 1 of the upsampled block
  tap_sums_t [15:0] vertical_sums;
  logic             vertical_slot;
  logic [2:0]       vertical_index;

  always_ff @(posedge clk) begin
    if (produce) begin
      for (int column = 0; column < 16; column++) begin
        vertical_sums[column] <= tap_sums(rows[0][column], rows[1][column], rows[2][column], rows[3][column]);
      end
      vertical_slot <= block_slot;
      vertical_index <= next_index;
    end
  end

  // vertical pass, second cycle, into the beat register
  logic [15:0][7:0] vertical_odd;

  always_comb begin
    for (int column = 0; column < 16; column++) begin
      vertical_odd[column] = tap_finish(vertical_sums[column]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      vertical_valid <= produce;
      if (vertical_valid) begin
        beat_valid <= 1'b1;
      end else if (beat_take) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_valid) begin
      beat_data <= {vertical_odd, rows[1]};
      beat_slot <= vertical_slot;
      beat_index <= vertical_index;
    end
  end

endmodule
