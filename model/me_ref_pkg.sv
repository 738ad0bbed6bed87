package me_ref_pkg;

  import me_pkg::*;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SEARCH_RANGE = 8'h04;
  localparam logic [7:0] ADDR_LAYER = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam int LAYER_ENTRIES = 9;

  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(CANDIDATE_COLUMNS), 8'h01};
  localparam logic [31:0] SEARCH_RANGE_RESET = 32'h2000_7000;
  localparam logic [31:0] SEARCH_RANGE_BITS = 32'h3F3F_7F1F;
  localparam logic [2:0] LAYER_RESET = 3'h3;

  // layer entry bit of the base candidate, above the two window bits
  localparam int ENTRY_BASE = 2;

  // base-layer region and block geometry
  localparam int BASE_SIZE = 11;
  localparam int BLOCK_SIZE = 16;
  localparam int QUADRANT_SIZE = 8;
  localparam int SHAPES = 5;

  // records kept from a header to its result, of which at most two are in flight
  localparam int MB_RECORDS = 8;

  typedef logic [7:0] pixel_t;
  typedef logic [191:0] result_t;

  typedef struct packed {
    logic [6:0] x_first;
    logic [6:0] x_last;
    logic [5:0] y_first;
    logic [5:0] y_last;
  } search_range_t;

  typedef struct packed {
    logic       token;
    logic       window;
    logic [5:0] pos_y;
    logic [6:0] first_x;
    logic [6:0] last_x;
  } batch_desc_t;

  function automatic search_range_t decode_range(logic [31:0] value);
    search_range_t range;
    range.x_first = {value[4:0], 2'b00};
    range.x_last = value[14:8];
    range.y_first = value[21:16];
    range.y_last = value[29:24];
    return range;
  endfunction

  function automatic logic [31:0] encode_range(int x_first, int x_last, int y_first, int y_last);
    logic [31:0] value;
    value = '0;
    value[4:0] = 5'(x_first / 4);
    value[14:8] = 7'(x_last);
    value[21:16] = 6'(y_first);
    value[29:24] = 6'(y_last);
    return value;
  endfunction

  // a range is used as written, so any field outside the positions disables every window candidate
  function automatic bit range_has_candidates(search_range_t range);
    return int'(range.x_first) <= int'(range.x_last) && int'(range.x_last) <= MAX_POS_X &&
           int'(range.y_first) <= int'(range.y_last) && int'(range.y_last) <= MAX_POS_Y;
  endfunction

  function automatic int layer_address_index(logic [7:0] address);
    if (int'(address) < int'(ADDR_LAYER) || int'(address) >= int'(ADDR_LAYER) + LAYER_ENTRIES)
      return -1;
    return int'(address) - int'(ADDR_LAYER);
  endfunction

  function automatic int layer_index(int spatial, int temporal);
    if (spatial > 2 || temporal > 2)
      return -1;
    return 3 * spatial + temporal;
  endfunction

  // 4-tap half-sample filter with rounding and clipping
  function automatic int half_sample(int a, int b, int c, int d);
    int sum;
    sum = -a + 9 * b + 9 * c - d + 8;
    sum = sum >>> 4;
    if (sum < 0)
      return 0;
    if (sum > 255)
      return 255;
    return sum;
  endfunction

  class me_model;

    // registers
    logic [31:0] search_range;
    logic [2:0]  layer_entry [LAYER_ENTRIES];

    // window store: window, strip slot, row, strip column
    pixel_t store [2][STRIP_SLOTS][WINDOW_ROWS][STRIP_COLUMNS];
    bit     store_written [2][STRIP_SLOTS][WINDOW_ROWS];

    // counts since the last core reset
    int headers;
    int results;
    int predictors;
    int base_next;
    int base_row;

    // macroblock records by number modulo MB_RECORDS
    logic [15:0]   mb_tag [MB_RECORDS];
    bit            mb_odd [MB_RECORDS];
    logic [2:0]    mb_base_slot [MB_RECORDS];
    search_range_t mb_range [MB_RECORDS];
    logic [2:0]    mb_entry [MB_RECORDS];
    bit            mb_go [MB_RECORDS];
    int            mb_block_beats [MB_RECORDS];
    int            mb_base_rows [MB_RECORDS];
    pixel_t        mb_current [MB_RECORDS][BLOCK_SIZE][BLOCK_SIZE];
    pixel_t        mb_base [MB_RECORDS][BASE_SIZE][BASE_SIZE];
    pixel_t        mb_window [MB_RECORDS][2][WINDOW_ROWS][WINDOW_COLUMNS];
    predictor_t    mb_predictor [MB_RECORDS];

    // how often the tie order or the mask decided a shape, for the benches' own checks
    int ties_decided;
    int ties_across_references;
    int masked_would_win;

    // stimulus errors found by the model
    string error;

    function new();
      reset();
    endfunction

    function void reset();
      search_range = SEARCH_RANGE_RESET;
      foreach (layer_entry[i])
        layer_entry[i] = LAYER_RESET;
      foreach (store_written[w, t, r])
        store_written[w][t][r] = 0;
      headers = 0;
      results = 0;
      predictors = 0;
      base_next = 0;
      base_row = 0;
      ties_decided = 0;
      ties_across_references = 0;
      masked_would_win = 0;
      error = "";
    endfunction

    // registers

    function logic [1:0] register_write(logic [7:0] address, logic [31:0] data);
      int index;
      index = layer_address_index(address);
      if (address == ADDR_SEARCH_RANGE) begin
        search_range = data & SEARCH_RANGE_BITS;
        return RING_OK;
      end
      if (index >= 0) begin
        layer_entry[index] = data[2:0];
        return RING_OK;
      end
      return RING_ERROR;
    endfunction

    function logic [1:0] register_read(logic [7:0] address, output logic [31:0] data);
      int index;
      index = layer_address_index(address);
      data = '0;
      if (address == ADDR_ID)
        data = ID_VALUE;
      else if (address == ADDR_SEARCH_RANGE)
        data = search_range;
      else if (index >= 0)
        data = {29'b0, layer_entry[index]};
      else if (address == ADDR_STATUS)
        data = {14'b0, 2'(headers - results), results[15:0]};
      else
        return RING_ERROR;
      return RING_OK;
    endfunction

    function int in_flight();
      return headers - results;
    endfunction

    // fill port

    function void fill_beat(logic [1:0] kind, logic window, logic [5:0] row, logic [2:0] strip, logic go,
                            logic [255:0] data);
      int n;
      int index;
      int entry;
      logic [2:0] applies;
      if (kind == FILL_HEADER) begin
        n = headers % MB_RECORDS;
        index = layer_index(int'(data[17:16]), int'(data[19:18]));
        entry = index < 0 ? 0 : int'(layer_entry[index]);
        applies = 3'(entry);
        if (data[17:16] != 2'd1 && data[17:16] != 2'd2)
          applies[ENTRY_BASE] = 1'b0;
        mb_tag[n] = data[15:0];
        mb_odd[n] = data[0];
        mb_base_slot[n] = data[22:20];
        mb_range[n] = decode_range(search_range);
        mb_entry[n] = applies;
        mb_go[n] = 0;
        mb_block_beats[n] = 0;
        mb_base_rows[n] = 0;
        headers++;
        return;
      end
      // window beats after fill_go may still arrive once the macroblock's result has transferred
      if (headers == results && (kind == FILL_BLOCK || go)) begin
        error = "block beat or fill_go without a macroblock in flight";
        return;
      end
      n = (headers - 1) % MB_RECORDS;
      if (kind == FILL_BLOCK) begin
        for (int half = 0; half < 2; half++)
          for (int column = 0; column < BLOCK_SIZE; column++)
            mb_current[n][2 * row[2:0] + half][column] = data[8 * (16 * half + column) +: 8];
        mb_block_beats[n]++;
      end else if (kind == FILL_WINDOW) begin
        if (int'(strip) >= STRIP_SLOTS || int'(row) >= WINDOW_ROWS) begin
          error = "window beat outside the store";
          return;
        end
        for (int column = 0; column < STRIP_COLUMNS; column++)
          store[window][strip][row][column] = data[8 * column +: 8];
        store_written[window][strip][row] = 1;
      end else begin
        error = "reserved fill kind";
        return;
      end
      if (go)
        take_windows(n);
    endfunction

    // the macroblock reads window columns 0 to 127 through its base slot
    function void take_windows(int n);
      int slot;
      for (int w = 0; w < 2; w++)
        for (int r = 0; r < WINDOW_ROWS; r++)
          for (int c = 0; c < WINDOW_COLUMNS; c++) begin
            slot = (int'(mb_base_slot[n]) + c / STRIP_COLUMNS) % STRIP_SLOTS;
            if (!store_written[w][slot][r])
              error = $sformatf("macroblock reads window %0d slot %0d row %0d before it is written", w, slot, r);
            mb_window[n][w][r][c] = store[w][slot][r][c % STRIP_COLUMNS];
          end
      mb_go[n] = 1;
    endfunction

    // base-layer port

    function bit needs_base(int number);
      return mb_entry[number % MB_RECORDS][ENTRY_BASE];
    endfunction

    function bit base_waiting();
      for (int n = base_next; n < headers; n++)
        if (needs_base(n))
          return 1;
      return 0;
    endfunction

    function void base_beat(logic [127:0] data);
      int n;
      while (base_next < headers && !needs_base(base_next))
        base_next++;
      if (base_next >= headers) begin
        error = "base-layer beat without a macroblock waiting for it";
        return;
      end
      n = base_next % MB_RECORDS;
      for (int column = 0; column < BASE_SIZE; column++)
        mb_base[n][base_row][column] = data[8 * column +: 8];
      mb_base_rows[n] = base_row + 1;
      base_row++;
      if (base_row == BASE_SIZE) begin
        base_row = 0;
        base_next++;
      end
    endfunction

    // predictor port

    function void predictor(logic [95:0] data);
      mb_predictor[predictors % MB_RECORDS] = data[55:0];
      predictors++;
    endfunction

    // upsampler

    function void upsample(input pixel_t region [BASE_SIZE][BASE_SIZE], output pixel_t block [BLOCK_SIZE][BLOCK_SIZE]);
      int horizontal [BASE_SIZE][BLOCK_SIZE];
      for (int r = 0; r < BASE_SIZE; r++)
        for (int i = 0; i < 8; i++) begin
          horizontal[r][2 * i] = int'(region[r][i + 1]);
          horizontal[r][2 * i + 1] = half_sample(int'(region[r][i]), int'(region[r][i + 1]), int'(region[r][i + 2]),
                                                 int'(region[r][i + 3]));
        end
      for (int j = 0; j < 8; j++)
        for (int x = 0; x < BLOCK_SIZE; x++) begin
          block[2 * j][x] = 8'(horizontal[j + 1][x]);
          block[2 * j + 1][x] = 8'(half_sample(horizontal[j][x], horizontal[j + 1][x], horizontal[j + 2][x],
                                               horizontal[j + 3][x]));
        end
    endfunction

    // candidates

    function bit window_enabled(int n, int w);
      return mb_entry[n % MB_RECORDS][w] && range_has_candidates(mb_range[n % MB_RECORDS]);
    endfunction

    // base token first, then window 0 and window 1 in rows of batches
    function void batches(int n, ref batch_desc_t list [$]);
      search_range_t range;
      batch_desc_t batch;
      range = mb_range[n % MB_RECORDS];
      list.delete();
      if (needs_base(n)) begin
        batch = '0;
        batch.token = 1;
        list.push_back(batch);
      end
      for (int w = 0; w < 2; w++) begin
        if (!window_enabled(n, w))
          continue;
        for (int y = int'(range.y_first); y <= int'(range.y_last); y++)
          for (int x = int'(range.x_first); x <= int'(range.x_last); x += CANDIDATE_COLUMNS) begin
            batch = '0;
            batch.window = 1'(w);
            batch.pos_y = 6'(y);
            batch.first_x = 7'(x);
            batch.last_x = 7'(x + CANDIDATE_COLUMNS - 1 < int'(range.x_last) ? x + CANDIDATE_COLUMNS - 1
                                                                              : int'(range.x_last));
            list.push_back(batch);
          end
      end
    endfunction

    function int valid_candidates(int n);
      search_range_t range;
      int count;
      range = mb_range[n % MB_RECORDS];
      count = needs_base(n) ? 1 : 0;
      for (int w = 0; w < 2; w++)
        if (window_enabled(n, w))
          count += (int'(range.x_last) - int'(range.x_first) + 1) * (int'(range.y_last) - int'(range.y_first) + 1);
      return count;
    endfunction

    // scoring

    function void offer(ref candidate_t best [SHAPES], ref bit found [SHAPES], input int shape, input int cost,
                        input logic [1:0] ref_index, input int pos_y, input int pos_x);
      candidate_t key;
      key.cost = COST_BITS'(cost);
      key.ref_index = ref_index;
      key.pos_y = 6'(pos_y);
      key.pos_x = 7'(pos_x);
      if (found[shape] && key.cost == best[shape].cost) begin
        ties_decided++;
        if (key.ref_index != best[shape].ref_index)
          ties_across_references++;
      end
      if (!found[shape] || key < best[shape]) begin
        best[shape] = key;
        found[shape] = 1;
      end
    endfunction

    function int vector_cost(int lambda, int vx, int vy, logic [7:0] px, logic [7:0] py);
      int dx;
      int dy;
      dx = vx - int'($signed(px));
      dy = vy - int'($signed(py));
      if (dx < 0)
        dx = -dx;
      if (dy < 0)
        dy = -dy;
      return (lambda * (dx + dy)) >> 2;
    endfunction

    function void quadrant_sads(int n, input pixel_t candidate_block [BLOCK_SIZE][BLOCK_SIZE], output int sad [4]);
      int difference;
      sad = '{default: 0};
      for (int r = 0; r < BLOCK_SIZE; r++)
        for (int c = 0; c < BLOCK_SIZE; c++) begin
          difference = int'(mb_current[n][r][c]) - int'(candidate_block[r][c]);
          if (difference < 0)
            difference = -difference;
          sad[2 * (r / QUADRANT_SIZE) + c / QUADRANT_SIZE] += difference;
        end
    endfunction

    function result_t expected_result(int number);
      int n;
      candidate_t best [SHAPES];
      bit found [SHAPES];
      batch_desc_t list [$];
      predictor_t pred;
      pixel_t candidate_block [BLOCK_SIZE][BLOCK_SIZE];
      int sad [4];
      int origin_x;
      int mv_cost;
      int masked_best;
      logic [7:0] px;
      logic [7:0] py;
      result_t result;

      n = number % MB_RECORDS;
      pred = mb_predictor[n];
      origin_x = mb_odd[n] ? ORIGIN_X_ODD : ORIGIN_X_EVEN;
      found = '{default: 0};
      masked_best = -1;
      batches(number, list);

      foreach (list[b]) begin
        if (list[b].token) begin
          upsample(mb_base[n], candidate_block);
          quadrant_sads(n, candidate_block, sad);
          mv_cost = vector_cost(int'(pred.lambda), 0, 0, pred.mv2_x, pred.mv2_y);
          offer(best, found, 0, sad[0] + sad[1] + sad[2] + sad[3] + mv_cost, REF_BASE, 0, 0);
          for (int q = 0; q < 4; q++)
            offer(best, found, q + 1, sad[q] + mv_cost, REF_BASE, 0, 0);
          continue;
        end
        px = list[b].window ? pred.mv1_x : pred.mv0_x;
        py = list[b].window ? pred.mv1_y : pred.mv0_y;
        // columns past last_x are masked and never win
        for (int x = int'(list[b].first_x); x <= int'(list[b].last_x); x++) begin
          for (int r = 0; r < BLOCK_SIZE; r++)
            for (int c = 0; c < BLOCK_SIZE; c++)
              candidate_block[r][c] = mb_window[n][list[b].window][int'(list[b].pos_y) + r][x + c];
          quadrant_sads(n, candidate_block, sad);
          mv_cost = vector_cost(int'(pred.lambda), x - origin_x, int'(list[b].pos_y) - ORIGIN_Y, px, py);
          offer(best, found, 0, sad[0] + sad[1] + sad[2] + sad[3] + mv_cost, {1'b0, list[b].window},
                int'(list[b].pos_y), x);
          for (int q = 0; q < 4; q++)
            offer(best, found, q + 1, sad[q] + mv_cost, {1'b0, list[b].window}, int'(list[b].pos_y), x);
        end
        for (int x = int'(list[b].last_x) + 1; x < int'(list[b].first_x) + CANDIDATE_COLUMNS && x <= MAX_POS_X; x++) begin
          for (int r = 0; r < BLOCK_SIZE; r++)
            for (int c = 0; c < BLOCK_SIZE; c++)
              candidate_block[r][c] = mb_window[n][list[b].window][int'(list[b].pos_y) + r][x + c];
          quadrant_sads(n, candidate_block, sad);
          mv_cost = vector_cost(int'(pred.lambda), x - origin_x, int'(list[b].pos_y) - ORIGIN_Y, px, py);
          if (masked_best < 0 || sad[0] + sad[1] + sad[2] + sad[3] + mv_cost < masked_best)
            masked_best = sad[0] + sad[1] + sad[2] + sad[3] + mv_cost;
        end
      end
      if (masked_best >= 0 && masked_best < int'(best[0].cost))
        masked_would_win++;

      result = '0;
      result[15:0] = mb_tag[n];
      for (int k = 0; k < SHAPES; k++) begin
        logic [34:0] field;
        if (!found[k])
          field = {REF_NONE, 8'd0, 8'd0, COST_MAX};
        else if (best[k].ref_index == REF_BASE)
          field = {REF_BASE, 8'd0, 8'd0, best[k].cost};
        else
          field = {best[k].ref_index, 8'(int'(best[k].pos_x) - origin_x), 8'(int'(best[k].pos_y) - ORIGIN_Y),
                   best[k].cost};
        result[16 + 35 * k +: 35] = field;
      end
      return result;
    endfunction

    // the next result in header order, or a reason why none can be offered yet
    function string result_blocker();
      int n;
      if (results >= headers)
        return "no macroblock in flight";
      n = results % MB_RECORDS;
      if (!mb_go[n])
        return "fill_go not yet accepted";
      if (mb_block_beats[n] != 8)
        return $sformatf("%0d block beats accepted", mb_block_beats[n]);
      if (needs_base(results) && mb_base_rows[n] != BASE_SIZE)
        return "base-layer block incomplete";
      if (predictors <= results)
        return "predictor not yet accepted";
      return "";
    endfunction

    function void result_taken();
      results++;
    endfunction

  endclass

endpackage
