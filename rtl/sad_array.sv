module sad_array
  import me_pkg::*;
#(
  parameter int OPERAND_PIXELS = CANDIDATE_COLUMNS + 7
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  align_valid,
  input  logic                                  align_half,
  input  logic [3:0]                            align_row,
  input  logic                                  align_slot,
  input  logic                                  operand_valid,
  input  logic                                  operand_half,
  input  logic [3:0]                            operand_row,
  input  logic [OPERAND_PIXELS-1:0][7:0]        operand,

  input  logic                                  load_read,
  input  logic                                  load_base,
  input  logic [4:0]                            load_word,
  input  logic                                  load_slot,
  input  logic [1:0]                            load_flush,
  input  logic [63:0]                           block_read_data,
  output logic                                  load_done,
  output logic                                  load_done_slot,
  output logic [1:0][15:0]                      base_total,
  output logic [1:0][3:0][13:0]                 base_quadrant,

  output logic                                  result_valid,
  output logic [CANDIDATE_COLUMNS-1:0][15:0]    result_total,
  output logic [CANDIDATE_COLUMNS-1:0][3:0][13:0] result_quadrant,
  input  logic                                  result_taken
);

  // each |p - b| is taken as the ones' complement of p - b plus its sign, so that the
  // magnitudes and signs add up with a single carry chain at the end
  function automatic logic [8:0] pair_sad(input logic [1:0][7:0] pixels, input logic [1:0][7:0] block);
    logic [8:0] sum;
    logic [8:0] difference;
    sum = '0;
    for (int k = 0; k < 2; k++) begin
      difference = {1'b0, pixels[k]} - {1'b0, block[k]};
      sum = sum + 9'(difference[7:0] ^ {8{difference[8]}}) + 9'(difference[8]);
    end
    return sum;
  endfunction

  // load pipeline beside the block buffer; a flushed slot's words are dropped wherever they are
  logic        load_issued_q;
  logic        load_issued_base_q;
  logic [4:0]  load_issued_word_q;
  logic        load_issued_slot_q;
  logic        load_data_valid_q;
  logic        load_data_base_q;
  logic [4:0]  load_data_word_q;
  logic        load_data_slot_q;
  logic [63:0] load_data_q;
  logic [63:0] last_current_q;
  logic        base_partial_valid_q;
  logic [4:0]  base_partial_word_q;
  logic        base_partial_slot_q;
  logic [3:0][8:0] base_partial_q;
  logic        base_sum_valid_q;
  logic [4:0]  base_sum_word_q;
  logic        base_sum_slot_q;
  logic [10:0] base_sum_q;
  logic        base_last_q;
  logic        base_last_slot_q;
  logic [15:0] base_total_q;
  logic [3:0][13:0] base_quadrant_q;
  logic        load_done_q;
  logic        load_done_slot_q;
  logic        load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_issued_q <= 1'b0;
      load_data_valid_q <= 1'b0;
      base_partial_valid_q <= 1'b0;
      base_sum_valid_q <= 1'b0;
      base_last_q <= 1'b0;
      load_done_q <= 1'b0;
    end else begin
      load_issued_q <= load_read && !load_flush[load_slot];
      load_data_valid_q <= load_issued_q && !load_flush[load_issued_slot_q];
      base_partial_valid_q <= load_data_valid_q && load_data_base_q && !load_flush[load_data_slot_q];
      base_sum_valid_q <= base_partial_valid_q && !load_flush[base_partial_slot_q];
      base_last_q <= base_sum_valid_q && base_sum_word_q == 5'd31 && !load_flush[base_sum_slot_q];
      load_done_q <= base_last_q && !load_flush[base_last_slot_q];
    end
  end

  always_ff @(posedge clk) begin
    load_issued_base_q <= load_base;
    load_issued_word_q <= load_word;
    load_issued_slot_q <= load_slot;
    load_data_base_q <= load_issued_base_q;
    load_data_word_q <= load_issued_word_q;
    load_data_slot_q <= load_issued_slot_q;
    base_partial_word_q <= load_data_word_q;
    base_partial_slot_q <= load_data_slot_q;
    base_sum_word_q <= base_partial_word_q;
    base_sum_slot_q <= base_partial_slot_q;
    base_last_slot_q <= base_sum_slot_q;
    load_done_slot_q <= base_last_slot_q;
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_issued_q || load_data_valid_q || base_partial_valid_q || base_sum_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data_q <= block_read_data;
    if (load_data_valid_q && !load_data_base_q) begin
      last_current_q <= load_data_q;
    end
    for (int j = 0; j < 4; j++) begin
      base_partial_q[j] <= pair_sad(load_data_q[16 * j +: 16], last_current_q[16 * j +: 16]);
    end
    base_sum_q <= 11'(base_partial_q[0]) + 11'(base_partial_q[1]) + 11'(base_partial_q[2]) + 11'(base_partial_q[3]);
  end

  // extra column: base block against the current block, word 2r+h is row r, half h
  logic [1:0] base_quadrant_index;

  assign base_quadrant_index = {base_sum_word_q[4], base_sum_word_q[0]};

  always_ff @(posedge load_clk) begin
    if (base_sum_valid_q) begin
      base_total_q <= (base_sum_word_q == 5'd0) ? 16'(base_sum_q) : base_total_q + 16'(base_sum_q);
      for (int q = 0; q < 4; q++) begin
        if (base_quadrant_index == 2'(q)) begin
          base_quadrant_q[q] <= (base_sum_word_q[3:1] == 3'd0) ? 14'(base_sum_q) : base_quadrant_q[q] + 14'(base_sum_q);
        end
      end
    end
  end

  // base SADs kept per slot for a later base token
  logic [1:0][15:0]      base_total_slot_q;
  logic [1:0][3:0][13:0] base_quadrant_slot_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (base_last_q && base_last_slot_q == 1'(s) && !load_flush[s]) begin
        base_total_slot_q[s] <= base_total_q;
        base_quadrant_slot_q[s] <= base_quadrant_q;
      end
    end
  end

  assign base_total = base_total_slot_q;
  assign base_quadrant = base_quadrant_slot_q;
  assign load_done = load_done_q;
  assign load_done_slot = load_done_slot_q;

  // current-block register sets, one clock gate per word
  logic [63:0] block_words [2][32];

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar i = 0; i < 32; i++) begin : g_word
      logic        word_clk;
      logic [63:0] word_q;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((load_data_valid_q && !load_data_base_q && load_data_slot_q == 1'(s) && load_data_word_q == 5'(i)
                     && !load_flush[s]) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= load_data_q;
      end

      assign block_words[s][i] = word_q;
    end
  end

  // row stages: two-pixel partial sums, then the row sum of each column
  logic        sad_clk;
  logic [63:0] current_q;
  logic        partial_valid_q;
  logic        partial_half_q;
  logic [3:0]  partial_row_q;
  logic [CANDIDATE_COLUMNS-1:0][3:0][8:0] partial_q;
  logic        tree_valid_q;
  logic        tree_half_q;
  logic [3:0]  tree_row_q;
  logic [CANDIDATE_COLUMNS-1:0][10:0] tree_q;

  clock_gate u_sad_gate (
    .clk         (clk),
    .enable      (align_valid || operand_valid || partial_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sad_clk)
  );

  always_ff @(posedge sad_clk) begin
    current_q <= block_words[align_slot][{align_row, align_half}];

    for (int c = 0; c < CANDIDATE_COLUMNS; c++) begin
      for (int j = 0; j < 4; j++) begin
        partial_q[c][j] <= pair_sad(operand[c + 2 * j +: 2], current_q[16 * j +: 16]);
      end
    end
    partial_half_q <= operand_half;
    partial_row_q <= operand_row;

    for (int c = 0; c < CANDIDATE_COLUMNS; c++) begin
      tree_q[c] <= 11'(partial_q[c][0]) + 11'(partial_q[c][1]) + 11'(partial_q[c][2]) + 11'(partial_q[c][3]);
    end
    tree_half_q <= partial_half_q;
    tree_row_q <= partial_row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      tree_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= operand_valid;
      tree_valid_q <= partial_valid_q;
    end
  end

  // quadrant and 16x16 accumulators, each on its own gated clock
  logic [1:0]                               tree_quadrant;
  logic [3:0]                               quadrant_clk;
  logic                                     total_clk;
  logic [3:0][CANDIDATE_COLUMNS-1:0][13:0]  quadrant_q;
  logic [3:0][CANDIDATE_COLUMNS-1:0][13:0]  quadrant_sum;
  logic [CANDIDATE_COLUMNS-1:0][15:0]       total_q;
  logic [CANDIDATE_COLUMNS-1:0][15:0]       total_sum;

  assign tree_quadrant = {tree_row_q[3], tree_half_q};

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    clock_gate u_quadrant_gate (
      .clk         (clk),
      .enable      ((tree_valid_q && tree_quadrant == 2'(q)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (quadrant_clk[q])
    );

    logic [CANDIDATE_COLUMNS-1:0][13:0] accumulator_q;

    always_comb begin
      for (int c = 0; c < CANDIDATE_COLUMNS; c++) begin
        quadrant_sum[q][c] = accumulator_q[c] + 14'(tree_q[c]);
      end
    end

    always_ff @(posedge quadrant_clk[q]) begin
      for (int c = 0; c < CANDIDATE_COLUMNS; c++) begin
        accumulator_q[c] <= (tree_row_q[2:0] == 3'd0) ? 14'(tree_q[c]) : quadrant_sum[q][c];
      end
    end

    assign quadrant_q[q] = accumulator_q;
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (tree_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_comb begin
    for (int c = 0; c < CANDIDATE_COLUMNS; c++) begin
      total_sum[c] = total_q[c] + 16'(tree_q[c]);
    end
  end

  always_ff @(posedge total_clk) begin
    for (int c = 0; c < CANDIDATE_COLUMNS; c++) begin
      total_q[c] <= (tree_row_q == 4'd0 && !tree_half_q) ? 16'(tree_q[c]) : total_sum[c];
    end
  end

  // finished batch, offered to the cost stage as it completes and held until taken
  logic finishing;
  logic done_q;

  assign finishing = tree_valid_q && tree_row_q == 4'd15 && tree_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (finishing || done_q) && !result_taken;
    end
  end

  assign result_valid = finishing || done_q;

  always_comb begin
    for (int c = 0; c < CANDIDATE_COLUMNS; c++) begin
      result_total[c] = finishing ? total_sum[c] : total_q[c];
      result_quadrant[c][0] = quadrant_q[0][c];
      result_quadrant[c][1] = quadrant_q[1][c];
      result_quadrant[c][2] = quadrant_q[2][c];
      result_quadrant[c][3] = finishing ? quadrant_sum[3][c] : quadrant_q[3][c];
    end
  end

  // a new batch must not accumulate over a result that the cost stage has not taken
  assert property (@(posedge clk) disable iff (!rst_n) !(tree_valid_q && done_q && !result_taken))
    else $error("sad_array: accumulators overwritten before the cost stage took them");

endmodule
