module dispatch
  import me_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  // macroblock context and go events at the east end of the fill bus
  input  logic                        context_valid,
  input  logic                        context_slot,
  input  logic                        context_odd,
  input  logic [2:0]                  context_base_strip,
  input  logic [1:0]                  context_windows,
  input  logic                        context_base,
  input  logic [6:0]                  context_x_first,
  input  logic [6:0]                  context_x_last,
  input  logic [5:0]                  context_y_first,
  input  logic [5:0]                  context_y_last,
  input  logic                        go_valid,
  input  logic                        go_slot,

  // hub registers of the batch bus and the broadcast, which the spine stages carry west
  output logic [ENGINES-1:0]          batch_target,
  output batch_t                      batch_data,
  output logic                        pred_out_valid,
  output logic                        pred_out_slot,
  output predictor_t                  pred_out_data,
  output logic                        release_valid,
  output logic                        release_slot,

  // credit returns as they reach the east end of the spine
  input  logic [ENGINES-1:0]          credit_return,

  // predictor port
  input  logic                        pred_valid,
  output logic                        pred_ready,
  input  predictor_t                  pred_data,

  // merge
  input  logic [1:0]                  released,
  output logic [1:0][9:0]             grant_count,
  output logic [1:0]                  dispatch_done,
  output logic [1:0]                  pred_accepted
);

  // context of each slot; a window without a usable range arrives disabled
  logic [1:0]      slot_window0;
  logic [1:0]      slot_window1;
  logic [1:0]      slot_base;
  logic [1:0]      slot_odd;
  logic [1:0][2:0] slot_base_strip;
  logic [1:0][6:0] slot_x_first;
  logic [1:0][6:0] slot_x_last;
  logic [1:0][5:0] slot_y_first;
  logic [1:0][5:0] slot_y_last;
  logic [1:0]      go_seen;

  always_ff @(posedge clk) begin
    if (context_valid) begin
      slot_window0[context_slot] <= context_windows[0];
      slot_window1[context_slot] <= context_windows[1];
      slot_base[context_slot] <= context_base;
      slot_odd[context_slot] <= context_odd;
      slot_base_strip[context_slot] <= context_base_strip;
      slot_x_first[context_slot] <= context_x_first;
      slot_x_last[context_slot] <= context_x_last;
      slot_y_first[context_slot] <= context_y_first;
      slot_y_last[context_slot] <= context_y_last;
    end
  end

  // batch enumeration: base token, then window 0 rows, then window 1 rows
  logic       active;
  logic       turn;
  logic       item_token;
  logic       item_window;
  logic [5:0] item_y;
  logic [6:0] item_x;
  logic       start;
  logic       grant;

  logic       turn_window0;
  logic       turn_window1;
  logic [6:0] turn_x_first;
  logic [6:0] turn_x_last;
  logic [5:0] turn_y_first;
  logic [5:0] turn_y_last;

  assign turn_window0 = slot_window0[turn];
  assign turn_window1 = slot_window1[turn];
  assign turn_x_first = slot_x_first[turn];
  assign turn_x_last = slot_x_last[turn];
  assign turn_y_first = slot_y_first[turn];
  assign turn_y_last = slot_y_last[turn];

  assign start = !active && go_seen[turn] && !dispatch_done[turn];

  logic       next_active;
  logic       next_token;
  logic       next_window;
  logic [5:0] next_y;
  logic [6:0] next_x;
  logic [7:0] x_step;

  assign x_step = {1'b0, item_x} + 8'(CANDIDATE_COLUMNS);

  always_comb begin
    next_active = 1'b1;
    next_token = 1'b0;
    next_window = item_window;
    next_y = item_y;
    next_x = item_x;
    if (start) begin
      next_window = !turn_window0;
      next_y = turn_y_first;
      next_x = turn_x_first;
      if (slot_base[turn]) begin
        next_token = 1'b1;
      end else if (!turn_window0 && !turn_window1) begin
        next_active = 1'b0;
      end
    end else if (item_token) begin
      next_window = !turn_window0;
      next_y = turn_y_first;
      next_x = turn_x_first;
      if (!turn_window0 && !turn_window1) begin
        next_active = 1'b0;
      end
    end else if (x_step <= {1'b0, turn_x_last}) begin
      next_x = x_step[6:0];
    end else if (item_y != turn_y_last) begin
      next_y = item_y + 6'd1;
      next_x = turn_x_first;
    end else if (!item_window && turn_window1) begin
      next_window = 1'b1;
      next_y = turn_y_first;
      next_x = turn_x_first;
    end else begin
      next_active = 1'b0;
    end
  end

  // the batch on offer
  batch_t     offer;
  logic [7:0] x_end;

  assign x_end = {1'b0, item_x} + 8'(CANDIDATE_COLUMNS - 1);

  always_comb begin
    offer.token = item_token;
    offer.mb_slot = turn;
    offer.odd = slot_odd[turn];
    offer.window = item_window & ~item_token;
    offer.base_strip = slot_base_strip[turn];
    offer.pos_y = item_token ? 6'd0 : item_y;
    offer.first_x = item_token ? 7'd0 : item_x;
    if (item_token) begin
      offer.last_x = 7'd0;
    end else if (x_end < {1'b0, turn_x_last}) begin
      offer.last_x = x_end[6:0];
    end else begin
      offer.last_x = turn_x_last;
    end
  end

  // round robin over the engines that hold a credit
  // The engines above the last one granted come first. Both candidates are the lowest set bit of a request
  // vector, which keeps the path from the credit counters through the choice back to them short.
  logic [ENGINES-1:0][1:0]     credits;
  logic [ENGINES-1:0]          has_credit;
  logic [ENGINES-1:0]          above_last;
  logic [ENGINES-1:0]          masked;
  logic [ENGINES-1:0]          request;
  logic [ENGINES-1:0]          chosen;
  logic                        found;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      has_credit[engine] = credits[engine] != 2'd0;
    end
    masked = has_credit & above_last;
    request = masked != '0 ? masked : has_credit;
    chosen = request & (~request + ENGINES'(1));
    found = has_credit != '0;
  end

  assign grant = active && found;

  // credit returns, registered once more at the hub
  logic [ENGINES-1:0] credit_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
    end else begin
      credit_back <= credit_return;
    end
  end

  // A grant and a return of the same engine in one cycle cancel, so no credit is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        credits[engine] <= 2'd2;
      end
      above_last <= '1;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        credits[engine] <= credits[engine] - {1'b0, grant && chosen[engine]} + {1'b0, credit_back[engine]};
      end
      if (grant) begin
        above_last <= ~(chosen | (chosen - ENGINES'(1)));
      end
    end
  end

  // enumeration state and per-slot progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      turn <= 1'b0;
      item_token <= 1'b0;
      item_window <= 1'b0;
      item_y <= '0;
      item_x <= '0;
      go_seen <= '0;
      dispatch_done <= '0;
      grant_count <= '0;
    end else begin
      if (start || grant) begin
        active <= next_active;
        item_token <= next_token;
        item_window <= next_window;
        item_y <= next_y;
        item_x <= next_x;
      end
      if ((start || grant) && !next_active) begin
        dispatch_done[turn] <= 1'b1;
        turn <= ~turn;
      end
      if (grant) begin
        grant_count[turn] <= grant_count[turn] + 10'd1;
      end
      if (go_valid) begin
        go_seen[go_slot] <= 1'b1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (released[slot]) begin
          go_seen[slot] <= 1'b0;
          dispatch_done[slot] <= 1'b0;
          grant_count[slot] <= '0;
        end
      end
    end
  end

  // predictor input registers at the pins
  logic       pred_in_valid;
  logic       pred_in_open;
  predictor_t pred_in_data;
  logic       pred_take;

  always_ff @(posedge clk) begin
    pred_in_valid <= pred_valid;
    pred_in_open <= pred_ready;
    pred_in_data <= pred_data;
  end

  assign pred_take = pred_in_valid & pred_in_open;

  // Predictor n goes to slot n mod 2. The ready flop cannot see a transfer on the edge that it is computed for,
  // so after a cycle with ready high it also asks for the register after next to be free.
  logic       pred_ready_q;
  logic       pred_slot;
  logic [1:0] held_next;
  logic       slot_next;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      held_next[slot] = (pred_accepted[slot] || (pred_take && pred_slot == 1'(slot))) && !released[slot];
    end
  end

  assign slot_next = pred_slot ^ pred_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_ready_q <= 1'b0;
      pred_slot <= 1'b0;
      pred_accepted <= '0;
    end else begin
      pred_ready_q <= !held_next[slot_next] && (!pred_ready_q || !held_next[!slot_next]);
      pred_slot <= slot_next;
      pred_accepted <= held_next;
    end
  end

  assign pred_ready = pred_ready_q & port_rst_n;

  // hub registers; a predictor and a release share every spine stage, so each engine sees them in the order made
  always_ff @(posedge clk) begin
    batch_data <= offer;
    pred_out_slot <= pred_slot;
    pred_out_data <= pred_in_data;
    release_slot <= released[1];
    if (!rst_n) begin
      batch_target <= '0;
      pred_out_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      batch_target <= grant ? chosen : '0;
      pred_out_valid <= pred_take;
      release_valid <= |released;
    end
  end

endmodule
