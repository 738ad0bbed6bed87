module merge
  import me_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // engine returns at the pins
  input  logic [7:0]           ret_valid,
  input  logic [7:0]           ret_slot,
  input  logic [7:0][159:0]    ret_data,

  // macroblock context at the east end of the fill bus
  input  logic                 context_valid,
  input  logic                 context_slot,
  input  logic [15:0]          context_tag,

  // dispatcher
  input  logic [1:0][9:0]      grant_count,
  input  logic [1:0]           dispatch_done,
  input  logic [1:0]           pred_accepted,

  // result port
  output logic                 result_valid,
  input  logic                 result_ready,
  output logic [191:0]         result_data,

  output logic [1:0]           released,
  output logic [1:0]           reading_done
);

  localparam candidate_t NO_CANDIDATE = '{cost: COST_MAX, ref_index: REF_NONE, pos_y: '0, pos_x: '0};
  localparam int COLUMNS = ENGINES / 2;

  function automatic shape_best_t better_of(shape_best_t first, shape_best_t second);
    shape_best_t best;
    for (int shape = 0; shape < 5; shape++) begin
      best[shape] = first[shape] <= second[shape] ? first[shape] : second[shape];
    end
    return best;
  endfunction

  // column merge of engines c and c + 4 in the spine, then one transport register towards the east hub
  logic [COLUMNS-1:0]              transport_valid;
  logic [COLUMNS-1:0]              transport_slot;
  logic [COLUMNS-1:0][2:0]         transport_count;
  shape_best_t [COLUMNS-1:0]       transport_best;

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    localparam int SOUTH = column;
    localparam int NORTH = column + COLUMNS;

    logic [1:0]            south_hit;
    logic [1:0]            north_hit;
    logic [1:0]            arrival_valid;
    logic [1:0][1:0]       arrival_count;
    shape_best_t [1:0]     arrival_best;
    shape_best_t           pair_best;
    logic [1:0]            pending_valid;
    logic [1:0][2:0]       pending_count;
    shape_best_t [1:0]     pending_best;
    logic [1:0]            keep;
    logic                  both_pending;
    logic                  send_slot;
    logic                  prefer;
    logic                  out_valid_column;
    logic                  out_slot_column;
    logic [2:0]            out_count_column;
    shape_best_t           out_best_column;

    assign transport_valid[column] = out_valid_column;
    assign transport_slot[column] = out_slot_column;
    assign transport_count[column] = out_count_column;
    assign transport_best[column] = out_best_column;

    assign pair_best = better_of(ret_data[SOUTH], ret_data[NORTH]);

    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        south_hit[slot] = ret_valid[SOUTH] && ret_slot[SOUTH] == 1'(slot);
        north_hit[slot] = ret_valid[NORTH] && ret_slot[NORTH] == 1'(slot);
        arrival_valid[slot] = south_hit[slot] || north_hit[slot];
        arrival_count[slot] = {1'b0, south_hit[slot]} + {1'b0, north_hit[slot]};
        if (south_hit[slot] && north_hit[slot]) begin
          arrival_best[slot] = pair_best;
        end else if (south_hit[slot]) begin
          arrival_best[slot] = ret_data[SOUTH];
        end else begin
          arrival_best[slot] = ret_data[NORTH];
        end
      end
    end

    // With both slots pending, one goes east and the other waits a single cycle; the turns alternate.
    assign both_pending = pending_valid[0] && pending_valid[1];
    assign send_slot = both_pending ? prefer : pending_valid[1];
    assign keep[0] = both_pending && send_slot;
    assign keep[1] = both_pending && !send_slot;

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (keep[slot] && arrival_valid[slot]) begin
          pending_best[slot] <= better_of(pending_best[slot], arrival_best[slot]);
        end else if (!keep[slot]) begin
          pending_best[slot] <= arrival_best[slot];
        end
      end
      out_slot_column <= send_slot;
      out_count_column <= pending_count[send_slot];
      out_best_column <= pending_best[send_slot];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid <= '0;
        pending_count <= '0;
        prefer <= 1'b0;
        out_valid_column <= 1'b0;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          pending_valid[slot] <= keep[slot] || arrival_valid[slot];
          pending_count[slot] <= (keep[slot] ? pending_count[slot] : 3'd0) + {1'b0, arrival_count[slot]};
        end
        if (both_pending) begin
          prefer <= !prefer;
        end
        out_valid_column <= |pending_valid;
      end
    end
  end

  // final merge, first stage: the four columns of each slot
  logic [1:0]            update_valid;
  logic [1:0][4:0]       update_count;
  shape_best_t [1:0]     update_best;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_gather
    logic [COLUMNS-1:0] hit;
    shape_best_t        west_best;
    shape_best_t        east_best;
    shape_best_t        gathered;
    logic [4:0]         gathered_count;
    logic               slot_update_valid;
    logic [4:0]         slot_update_count;
    shape_best_t        slot_update_best;

    assign update_valid[slot] = slot_update_valid;
    assign update_count[slot] = slot_update_count;
    assign update_best[slot] = slot_update_best;

    always_comb begin
      for (int column = 0; column < COLUMNS; column++) begin
        hit[column] = transport_valid[column] && transport_slot[column] == 1'(slot);
      end
      if (hit[0] && hit[1]) begin
        west_best = better_of(transport_best[0], transport_best[1]);
      end else if (hit[0]) begin
        west_best = transport_best[0];
      end else begin
        west_best = transport_best[1];
      end
      if (hit[2] && hit[3]) begin
        east_best = better_of(transport_best[2], transport_best[3]);
      end else if (hit[2]) begin
        east_best = transport_best[2];
      end else begin
        east_best = transport_best[3];
      end
      if ((hit[0] || hit[1]) && (hit[2] || hit[3])) begin
        gathered = better_of(west_best, east_best);
      end else if (hit[0] || hit[1]) begin
        gathered = west_best;
      end else begin
        gathered = east_best;
      end
      gathered_count = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        gathered_count = gathered_count + (hit[column] ? {2'b00, transport_count[column]} : 5'd0);
      end
    end

    always_ff @(posedge clk) begin
      slot_update_best <= gathered;
      slot_update_count <= gathered_count;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_update_valid <= 1'b0;
      end else begin
        slot_update_valid <= |hit;
      end
    end
  end

  // result order and slot state
  logic       head;
  logic       out_valid;
  logic       out_slot;
  logic       transfer;
  logic [1:0] release_now;
  logic [1:0] occupied;
  logic [1:0] odd;
  logic [1:0][15:0] tag;
  logic [1:0] complete;
  logic [1:0] reading_reported;
  logic       load;

  // final merge, second stage: the running best of each slot, clock-gated while the slot is idle
  shape_best_t [1:0] running_best;
  logic [1:0][9:0]   returns;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic        slot_enable;
    logic        slot_clk;
    shape_best_t best;
    logic [9:0]  count;

    assign running_best[slot] = best;
    assign returns[slot] = count;

    assign slot_enable = update_valid[slot] || release_now[slot] || !rst_n;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n || release_now[slot]) begin
        best <= {5{NO_CANDIDATE}};
        count <= '0;
      end else if (update_valid[slot]) begin
        best <= better_of(best, update_best[slot]);
        count <= count + 10'(update_count[slot]);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      complete[slot] = occupied[slot] && dispatch_done[slot] && returns[slot] == grant_count[slot]
                       && pred_accepted[slot];
      release_now[slot] = transfer && out_slot == 1'(slot);
    end
  end

  assign transfer = out_valid && result_ready && port_rst_n;
  assign load = complete[head] && (!out_valid || transfer);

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
      reading_reported <= '0;
      released <= '0;
      reading_done <= '0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        head <= !head;
      end else if (transfer) begin
        out_valid <= 1'b0;
      end
      released <= release_now;
      for (int slot = 0; slot < 2; slot++) begin
        reading_done[slot] <= 1'b0;
        if (context_valid && context_slot == 1'(slot)) begin
          occupied[slot] <= 1'b1;
        end
        if (occupied[slot] && dispatch_done[slot] && returns[slot] == grant_count[slot]
            && !reading_reported[slot]) begin
          reading_reported[slot] <= 1'b1;
          reading_done[slot] <= 1'b1;
        end
        if (release_now[slot]) begin
          occupied[slot] <= 1'b0;
          reading_reported[slot] <= 1'b0;
        end
      end
    end
  end

  assign result_valid = out_valid & port_rst_n;

  // Latency check: returns are counted at the engine pins, and once the head macroblock has every return, its
  // grants finished and its predictor, with no result ahead of it, the result must be valid by the sixth cycle.
  logic [1:0][9:0] pin_returns;
  logic [1:0][3:0] pin_arrivals;
  logic [1:0][2:0] wait_cycles;
  logic [1:0]      waiting;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      pin_arrivals[slot] = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        pin_arrivals[slot] = pin_arrivals[slot] + {3'd0, ret_valid[engine] && ret_slot[engine] == 1'(slot)};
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
        if (release_now[slot]) begin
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
