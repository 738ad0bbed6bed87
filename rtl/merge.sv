module merge
  import me_pkg::*;
#(
  parameter int COLUMNS = ENGINES / 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [COLUMNS-1:0]          column_rst_n,
  input  logic                        port_rst_n,
  input  logic                        scan_en,

  // engine returns at the pins; engines c and c + COLUMNS share column c
  input  logic [ENGINES-1:0]          ret_valid,
  input  logic [ENGINES-1:0]          ret_slot,
  input  shape_best_t [ENGINES-1:0]   ret_data,

  // macroblock context at the east end of the fill bus
  input  logic                        context_valid,
  input  logic                        context_slot,
  input  logic [15:0]                 context_tag,

  // dispatcher
  input  logic [1:0][9:0]             grant_count,
  input  logic [1:0]                  dispatch_done,
  input  logic [1:0]                  pred_accepted,

  // result port
  output logic                        result_valid,
  input  logic                        result_ready,
  output logic [191:0]                result_data,

  output logic [1:0]                  released
);

  localparam candidate_t NO_CANDIDATE = '{cost: COST_MAX, ref_index: REF_NONE, pos_y: '0, pos_x: '0};
  localparam int COUNT_BITS = $clog2(ENGINES + 1);

  // best candidates of some returns of one slot; an empty lane has a count of 0 and every key at all ones
  typedef struct packed {
    logic [COUNT_BITS-1:0] count;
    shape_best_t           best;
  } partial_t;

  // first <= second on the ordering key, reduced as a balanced tree of (greater, equal) bit pairs
  localparam int KEY_BITS = $bits(candidate_t);
  localparam int TREE_BITS = 1 << $clog2(KEY_BITS);

  function automatic logic key_not_greater(candidate_t first, candidate_t second);
    logic [TREE_BITS-1:0] first_bits;
    logic [TREE_BITS-1:0] second_bits;
    logic [TREE_BITS-1:0] greater;
    logic [TREE_BITS-1:0] equal;
    first_bits = TREE_BITS'(first);
    second_bits = TREE_BITS'(second);
    greater = first_bits & ~second_bits;
    equal = ~(first_bits ^ second_bits);
    for (int width = TREE_BITS / 2; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        greater[pair] = greater[2 * pair + 1] | (equal[2 * pair + 1] & greater[2 * pair]);
        equal[pair] = equal[2 * pair + 1] & equal[2 * pair];
      end
    end
    return !greater[0];
  endfunction

  function automatic shape_best_t better_of(shape_best_t first, shape_best_t second);
    shape_best_t best;
    for (int shape = 0; shape < 5; shape++) begin
      best[shape] = key_not_greater(first[shape], second[shape]) ? first[shape] : second[shape];
    end
    return best;
  endfunction

  // An all-ones key is larger than that of any candidate, whose reference index is never 3, so an empty lane
  // loses every compare and the merge needs no look at the counts.
  function automatic partial_t combine(partial_t first, partial_t second);
    partial_t both;
    both.count = first.count + second.count;
    both.best = better_of(first.best, second.best);
    return both;
  endfunction

  // Returns are reduced along the spine, one lane per slot, so that the two macroblocks in flight never wait on
  // each other. Each column first merges its two engines, and column c then adds its pair to what columns 0 to
  // c - 1 have sent east. Every stage sits beside an engine column, and no hop is longer than one column.
  partial_t [1:0] chain [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    localparam int SOUTH = column;
    localparam int NORTH = column + COLUMNS;

    logic [4:0]     south_first;
    partial_t [1:0] pair_next;
    partial_t [1:0] pair;

    // one compare per shape serves both slots
    always_comb begin
      for (int shape = 0; shape < 5; shape++) begin
        south_first[shape] = key_not_greater(ret_data[SOUTH][shape], ret_data[NORTH][shape]);
      end
      for (int slot = 0; slot < 2; slot++) begin
        logic south_hit;
        logic north_hit;
        south_hit = ret_valid[SOUTH] && ret_slot[SOUTH] == 1'(slot);
        north_hit = ret_valid[NORTH] && ret_slot[NORTH] == 1'(slot);
        pair_next[slot].count = COUNT_BITS'(south_hit) + COUNT_BITS'(north_hit);
        for (int shape = 0; shape < 5; shape++) begin
          if (south_hit && (!north_hit || south_first[shape])) begin
            pair_next[slot].best[shape] = ret_data[SOUTH][shape];
          end else if (north_hit) begin
            pair_next[slot].best[shape] = ret_data[NORTH][shape];
          end else begin
            pair_next[slot].best[shape] = '1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      pair <= pair_next;
      if (!column_rst_n[column]) begin
        for (int slot = 0; slot < 2; slot++) begin
          pair[slot].count <= '0;
        end
      end
    end

    if (column == 0) begin : gen_first
      assign chain[column] = pair;
    end else begin : gen_next
      partial_t [1:0] sum;

      always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
          sum[slot] <= combine(chain[column - 1][slot], pair[slot]);
          if (!column_rst_n[column]) begin
            sum[slot].count <= '0;
          end
        end
      end

      assign chain[column] = sum;
    end
  end

  // slot state
  logic             head;
  logic             load;
  logic [1:0]       clear;
  logic [1:0]       occupied;
  logic [1:0]       odd;
  logic [1:0][15:0] tag;
  logic [1:0]       finished;
  logic [1:0]       complete;

  // final merge at the east hub: the running best of each slot, clock-gated while the slot is idle
  shape_best_t [1:0] running_best;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    partial_t    arrival;
    logic        slot_enable;
    logic        slot_clk;
    shape_best_t best;
    logic [9:0]  count;
    logic [9:0]  count_after;

    assign arrival = chain[COLUMNS - 1][slot];
    assign running_best[slot] = best;
    assign count_after = count + 10'(arrival.count);
    assign slot_enable = arrival.count != '0 || clear[slot] || !rst_n;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n || clear[slot]) begin
        best <= {5{NO_CANDIDATE}};
        count <= '0;
      end else begin
        best <= better_of(best, arrival.best);
        count <= count_after;
      end
    end

    // the count is compared as it is written, so that the result register sees a flop
    logic done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else begin
        done <= occupied[slot] && !clear[slot] && dispatch_done[slot] && count_after == grant_count[slot];
      end
    end

    assign finished[slot] = done;
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      complete[slot] = finished[slot] && pred_accepted[slot];
      clear[slot] = load && head == 1'(slot);
    end
  end

  // result fields: the vector is the position less the window origin, and 0 for the base and no candidate
  function automatic logic [34:0] shape_field(candidate_t best, logic odd_column);
    logic [7:0] vector_x;
    logic [7:0] vector_y;
    vector_x = {1'b0, best.pos_x} - 8'(odd_column ? ORIGIN_X_ODD : ORIGIN_X_EVEN);
    vector_y = {2'b00, best.pos_y} - 8'(ORIGIN_Y);
    if (best.ref_index == REF_WINDOW0 || best.ref_index == REF_WINDOW1) begin
      return {best.ref_index, vector_x, vector_y, best.cost};
    end
    return {best.ref_index, 16'd0, best.cost};
  endfunction

  logic [191:0] result_next;

  always_comb begin
    result_next = '0;
    result_next[15:0] = tag[head];
    for (int shape = 0; shape < 5; shape++) begin
      result_next[16 + 35 * shape +: 35] = shape_field(running_best[head][shape], odd[head]);
    end
  end

  // The result register drives the port directly and is loaded only while it is empty, so result_ready reaches
  // the valid flop and the two release flops alone. A result that waits costs one idle cycle after the transfer
  // ahead of it. A slot is emptied when its result is loaded, and released to the rest of the block when the
  // result transfers. No return of the slot is left by then, and its next macroblock waits for the release.
  logic out_valid;
  logic out_slot;
  logic transfer;

  assign result_valid = out_valid & port_rst_n;
  assign transfer = result_valid && result_ready;
  assign load = complete[head] && !out_valid;

  always_ff @(posedge clk) begin
    if (load) begin
      result_data <= result_next;
      out_slot <= head;
    end
    if (context_valid) begin
      tag[context_slot] <= context_tag;
      odd[context_slot] <= context_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      out_valid <= 1'b0;
      occupied <= '0;
      released <= '0;
    end else begin
      if (load) begin
        head <= !head;
        out_valid <= 1'b1;
      end else if (transfer) begin
        out_valid <= 1'b0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        released[slot] <= transfer && out_slot == 1'(slot);
        if (context_valid && context_slot == 1'(slot)) begin
          occupied[slot] <= 1'b1;
        end
        if (clear[slot]) begin
          occupied[slot] <= 1'b0;
        end
      end
    end
  end

  // Latency check: returns are counted at the engine pins, and once the head macroblock has every return, its
  // grants finished and its predictor, with no result ahead of it, the result must be valid by the sixth edge.
  logic [1:0][9:0]          pin_returns;
  logic [1:0][COUNT_BITS-1:0] pin_arrivals;
  logic [1:0][2:0]          wait_cycles;
  logic [1:0]               waiting;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      pin_arrivals[slot] = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        pin_arrivals[slot] = pin_arrivals[slot] + COUNT_BITS'(ret_valid[engine] && ret_slot[engine] == 1'(slot));
      end
      waiting[slot] = occupied[slot] && dispatch_done[slot] && pin_returns[slot] == grant_count[slot]
                      && pred_accepted[slot] && head == 1'(slot) && !out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_returns <= '0;
      wait_cycles <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (clear[slot]) begin
          pin_returns[slot] <= '0;
        end else begin
          pin_returns[slot] <= pin_returns[slot] + 10'(pin_arrivals[slot]);
        end
        if (!waiting[slot]) begin
          wait_cycles[slot] <= '0;
        end else if (wait_cycles[slot] != 3'd7) begin
          wait_cycles[slot] <= wait_cycles[slot] + 3'd1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_latency
    top_latency : assert property (@(posedge clk) disable iff (!rst_n) !(waiting[slot] && wait_cycles[slot] >= 3'd5))
      else $error("merge: result of slot %0d later than 6 cycles after its last return", slot);
  end

endmodule
