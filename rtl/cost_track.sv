module cost_track
  import me_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    item_push,
  input  batch_t                                  item,
  output logic                                    item_room,
  output logic                                    head_batch,
  output logic                                    batch_retired,

  input  logic [1:0]                              pred_present,
  input  predictor_t [1:0]                        predictor,

  input  logic                                    result_valid,
  input  logic [CANDIDATE_COLUMNS-1:0][15:0]      result_total,
  input  logic [CANDIDATE_COLUMNS-1:0][3:0][13:0] result_quadrant,
  output logic                                    result_taken,
  input  logic [1:0][15:0]                        base_total,
  input  logic [1:0][3:0][13:0]                   base_quadrant,

  output logic                                    ret_valid,
  output logic                                    ret_slot,
  output shape_best_t                             ret_data
);

  localparam int PAIRS = CANDIDATE_COLUMNS / 2;

  typedef struct packed {
    logic                         token;
    logic                         mb_slot;
    logic                         odd;
    logic                         window;
    logic [5:0]                   pos_y;
    logic [6:0]                   first_x;
    logic [CANDIDATE_COLUMNS-1:0] masked;
  } entry_t;

  // candidates beyond last_x are masked as the item arrives
  entry_t incoming;

  always_comb begin
    incoming.token = item.token;
    incoming.mb_slot = item.mb_slot;
    incoming.odd = item.odd;
    incoming.window = item.window;
    incoming.pos_y = item.pos_y;
    incoming.first_x = item.first_x;
    for (int i = 0; i < CANDIDATE_COLUMNS; i++) begin
      incoming.masked[i] = item.token ? i != 0 : 8'(item.first_x) + 8'(i) > 8'(item.last_x);
    end
  end

  // items in the order they left the queue; the oldest is held in a register of its own
  entry_t [3:0]                 item_q;
  logic [1:0]                   write_pointer_q;
  logic [1:0]                   read_pointer_q;
  logic [2:0]                   waiting_q;
  logic [2:0]                   item_count_q;
  logic                         head_valid_q;
  entry_t                       head_q;
  logic                         head_load;
  logic                         from_queue;
  entry_t                       next_head;
  logic                         fire;

  assign item_room = item_count_q != 3'd4;
  assign head_batch = head_valid_q && !head_q.token;
  assign head_load = !head_valid_q || fire;
  assign from_queue = waiting_q != 3'd0;
  assign next_head = from_queue ? item_q[read_pointer_q] : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      waiting_q <= '0;
      item_count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      item_count_q <= item_count_q + 3'(item_push) - 3'(fire);
      if (head_load) begin
        head_valid_q <= from_queue || item_push;
      end
      if (item_push && !(head_load && !from_queue)) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (head_load && from_queue) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      waiting_q <= waiting_q + 3'(item_push && !(head_load && !from_queue)) - 3'(head_load && from_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (item_push) begin
      item_q[write_pointer_q] <= incoming;
    end
  end

  // a base token takes the base SADs of its slot, which are final before the token leaves the queue
  logic             head_base_q;
  logic [4:0][15:0] head_base_sad_q;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= next_head;
      head_base_q <= next_head.token;
      head_base_sad_q[0] <= base_total[next_head.mb_slot];
      for (int k = 1; k < 5; k++) begin
        head_base_sad_q[k] <= 16'(base_quadrant[next_head.mb_slot][k - 1]);
      end
    end
  end

  // finished batch waiting for its predictor
  logic hold_valid_q;
  logic hold_clk;
  logic [CANDIDATE_COLUMNS-1:0][15:0]      hold_total_q;
  logic [CANDIDATE_COLUMNS-1:0][3:0][13:0] hold_quadrant_q;

  assign batch_retired = fire && !head_q.token;
  assign result_taken = result_valid && (!hold_valid_q || batch_retired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= result_taken || (hold_valid_q && !batch_retired);
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (result_taken || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_total_q <= result_total;
    hold_quadrant_q <= result_quadrant;
  end

  // vector cost of the head item, in five stages
  predictor_t        head_predictor;
  logic signed [9:0] predicted_x;
  logic signed [9:0] predicted_y;
  logic signed [9:0] offset_y;
  logic              vector_clk;
  logic              offset_ok_q;
  logic              distance_ok_q;
  logic              product_ok_q;
  logic              vector_ok_q;
  logic              gap_ok_q;
  logic signed [9:0] offset_x_q;
  logic [7:0]        distance_y_q;
  logic [7:0]        lambda_offset_q;
  logic [7:0]        lambda_distance_q;
  logic [CANDIDATE_COLUMNS-1:0][8:0]  distance_q;
  logic [CANDIDATE_COLUMNS-1:0][12:0] product_high_q;
  logic [CANDIDATE_COLUMNS-1:0][11:0] product_low_q;
  logic [CANDIDATE_COLUMNS-1:0][14:0] vector_cost_q;
  logic [PAIRS-1:0][15:0]             vector_gap_q;
  logic [4:0][COST_BITS-1:0]          base_cost_q;

  assign head_predictor = predictor[head_q.mb_slot];

  always_comb begin
    if (head_q.token) begin
      predicted_x = 10'(signed'(head_predictor.mv2_x));
      predicted_y = 10'(signed'(head_predictor.mv2_y));
    end else if (head_q.window) begin
      predicted_x = 10'(signed'(head_predictor.mv1_x));
      predicted_y = 10'(signed'(head_predictor.mv1_y));
    end else begin
      predicted_x = 10'(signed'(head_predictor.mv0_x));
      predicted_y = 10'(signed'(head_predictor.mv0_y));
    end
    offset_y = head_q.token ? -predicted_y : 10'(head_q.pos_y) - 10'(ORIGIN_Y) - predicted_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_ok_q <= 1'b0;
      distance_ok_q <= 1'b0;
      product_ok_q <= 1'b0;
      vector_ok_q <= 1'b0;
      gap_ok_q <= 1'b0;
    end else begin
      offset_ok_q <= head_valid_q && pred_present[head_q.mb_slot] && !fire;
      distance_ok_q <= offset_ok_q && !fire;
      product_ok_q <= distance_ok_q && !fire;
      vector_ok_q <= product_ok_q && !fire;
      gap_ok_q <= vector_ok_q && !fire;
    end
  end

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (head_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // the base token has the vector (0, 0), so only its first offset is used
  always_ff @(posedge vector_clk) begin
    if (head_q.token) begin
      offset_x_q <= -predicted_x;
    end else begin
      offset_x_q <= 10'(head_q.first_x) - (head_q.odd ? 10'(ORIGIN_X_ODD) : 10'(ORIGIN_X_EVEN)) - predicted_x;
    end
    distance_y_q <= 8'((offset_y < 0) ? -offset_y : offset_y);
    lambda_offset_q <= head_predictor.lambda;

    for (int i = 0; i < CANDIDATE_COLUMNS; i++) begin
      logic signed [9:0] offset;
      offset = offset_x_q + 10'(i);
      distance_q[i] <= 9'((offset < 0) ? -offset : offset) + 9'(distance_y_q);
    end
    lambda_distance_q <= lambda_offset_q;

    // the product is split at distance bit 4 and the two halves added in the next cycle
    for (int i = 0; i < CANDIDATE_COLUMNS; i++) begin
      product_high_q[i] <= 13'(lambda_distance_q) * 13'(distance_q[i][8:4]);
      product_low_q[i] <= 12'(lambda_distance_q) * 12'(distance_q[i][3:0]);
    end

    for (int i = 0; i < CANDIDATE_COLUMNS; i++) begin
      vector_cost_q[i] <= 15'(({product_high_q[i], 4'd0} + 17'(product_low_q[i])) >> 2);
    end

    for (int j = 0; j < PAIRS; j++) begin
      vector_gap_q[j] <= 16'(vector_cost_q[2 * j + 1]) - 16'(vector_cost_q[2 * j]);
    end
    for (int k = 0; k < 5; k++) begin
      base_cost_q[k] <= COST_BITS'(head_base_sad_q[k]) + COST_BITS'(vector_cost_q[0]);
    end
  end

  // first compare level, pairs of neighboring candidates
  // The right candidate of a pair wins when its SAD less the left one's, plus the gap of their vector costs, is
  // negative. That sign is taken from one three-input sum of registers, so it does not wait for the cost adders,
  // which run beside it and only feed the selection.
  logic [4:0][PAIRS-1:0][COST_BITS-1:0] pair_cost;
  logic [4:0][PAIRS-1:0]                pair_right;

  assign fire = head_valid_q && gap_ok_q && (head_q.token || hold_valid_q);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < PAIRS; j++) begin
        logic [15:0]          left_sad;
        logic [15:0]          right_sad;
        logic [COST_BITS-1:0] left_cost;
        logic [COST_BITS-1:0] right_cost;
        if (k == 0) begin
          left_sad = hold_total_q[2 * j];
          right_sad = hold_total_q[2 * j + 1];
        end else begin
          left_sad = 16'(hold_quadrant_q[2 * j][k - 1]);
          right_sad = 16'(hold_quadrant_q[2 * j + 1][k - 1]);
        end
        left_cost = COST_BITS'(left_sad) + COST_BITS'(vector_cost_q[2 * j]);
        right_cost = COST_BITS'(right_sad) + COST_BITS'(vector_cost_q[2 * j + 1]);
        pair_right[k][j] = signed'(18'(right_sad) - 18'(left_sad) + 18'(signed'(vector_gap_q[j]))) < 0
                           && !head_q.masked[2 * j + 1];
        if (head_q.masked[2 * j]) begin
          pair_cost[k][j] = COST_MAX;
        end else if (pair_right[k][j]) begin
          pair_cost[k][j] = right_cost;
        end else begin
          pair_cost[k][j] = left_cost;
        end
      end
      // a base token takes column 0 from its own cost, and masks every other column
      if (head_base_q) begin
        pair_cost[k][0] = base_cost_q[k];
      end
    end
  end

  logic                                  pair_valid_q;
  logic                                  cost_clk;
  logic                                  pair_token_q;
  logic                                  pair_slot_q;
  logic                                  pair_window_q;
  logic [5:0]                            pair_y_q;
  logic [6:0]                            pair_first_x_q;
  logic [4:0][PAIRS-1:0][COST_BITS-1:0]  pair_cost_q;
  logic [4:0][PAIRS-1:0]                 pair_right_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= fire;
    end
  end

  clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (fire || pair_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    pair_token_q <= head_q.token;
    pair_slot_q <= head_q.mb_slot;
    pair_window_q <= head_q.window;
    pair_y_q <= head_q.pos_y;
    pair_first_x_q <= head_q.first_x;
    pair_cost_q <= pair_cost;
    pair_right_q <= pair_right;
  end

  // best of each shape
  // Every pair is compared with every other at once, and the pair that beats all others wins. A pair wins a tie
  // against any pair to its right, so on equal cost the smaller x stays.
  logic [PAIRS-1:0][6:0] pair_x;
  shape_best_t           best;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_x[j] = pair_first_x_q + 7'(2 * j);
    end

    for (int k = 0; k < 5; k++) begin
      logic [PAIRS-1:0][PAIRS-1:0] beats;
      logic [PAIRS-1:0]            wins;
      logic [COST_BITS-1:0]        best_cost;
      logic [6:0]                  best_x;
      beats = '0;
      for (int a = 1; a < PAIRS; a++) begin
        for (int b = 0; b < a; b++) begin
          beats[a][b] = pair_cost_q[k][a] < pair_cost_q[k][b];
        end
      end
      best_cost = '0;
      best_x = '0;
      for (int j = 0; j < PAIRS; j++) begin
        wins[j] = 1'b1;
        for (int i = 0; i < PAIRS; i++) begin
          if (i < j) begin
            wins[j] = wins[j] && beats[j][i];
          end else if (i > j) begin
            wins[j] = wins[j] && !beats[i][j];
          end
        end
        best_cost = best_cost | ({COST_BITS{wins[j]}} & pair_cost_q[k][j]);
        best_x = best_x | ({7{wins[j]}} & {pair_x[j][6:1], pair_right_q[k][j]});
      end
      best[k].cost = best_cost;
      best[k].ref_index = pair_token_q ? REF_BASE : {1'b0, pair_window_q};
      best[k].pos_y = pair_token_q ? 6'd0 : pair_y_q;
      best[k].pos_x = pair_token_q ? 7'd0 : best_x;
    end
  end

  logic ret_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= pair_valid_q;
    end
  end

  clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (pair_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_slot <= pair_slot_q;
    ret_data <= best;
  end

endmodule
