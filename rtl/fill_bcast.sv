module fill_bcast
  import me_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  // fill port
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [1:0]           fill_kind,
  input  logic                 fill_window,
  input  logic [5:0]           fill_row,
  input  logic [2:0]           fill_strip,
  input  logic                 fill_go,
  input  logic [255:0]         fill_data,

  // base-layer port, bytes 0 to 10
  input  logic                 base_valid,
  output logic                 base_ready,
  input  logic [87:0]          base_data,

  // upsampler
  output logic                 base_row_valid,
  input  logic                 base_row_ready,
  output logic                 base_row_slot,
  output logic [87:0]          base_row_data,
  input  logic                 upsampled_valid,
  output logic                 upsampled_take,
  input  logic                 upsampled_slot,
  input  logic [2:0]           upsampled_index,
  input  logic [255:0]         upsampled_data,

  // layer table
  input  logic [8:0][2:0]      layer_entries,
  input  logic [6:0]           range_x_first,
  input  logic [6:0]           range_x_last,
  input  logic [5:0]           range_y_first,
  input  logic [5:0]           range_y_last,
  output logic [1:0]           in_flight,
  output logic                 result_counted,

  // engine fill bus, one stage per column
  output logic [3:0]           engine_fill_valid,
  output logic [3:0]           engine_fill_phase,
  output logic [3:0][1:0]      engine_fill_kind,
  output logic [3:0]           engine_fill_mb_slot,
  output logic [3:0]           engine_fill_window,
  output logic [3:0][5:0]      engine_fill_row,
  output logic [3:0][2:0]      engine_fill_strip,
  output logic [3:0][255:0]    engine_fill_data,

  // east end of the fill bus
  output logic                 context_valid,
  output logic                 context_slot,
  output logic [15:0]          context_tag,
  output logic [2:0]           context_base_strip,
  output logic [1:0]           context_windows,
  output logic                 context_base,
  output logic [6:0]           context_x_first,
  output logic [6:0]           context_x_last,
  output logic [5:0]           context_y_first,
  output logic [5:0]           context_y_last,
  output logic                 go_valid,
  output logic                 go_slot,

  // from the merge
  input  logic [1:0]           released,
  input  logic [1:0]           reading_done
);

  localparam int QUEUE_DEPTH = 3;
  localparam int BUS_STAGES = 5;
  localparam int BASE_ROWS = 11;

  typedef struct packed {
    logic [1:0]   kind;
    logic         window;
    logic [5:0]   row;
    logic [2:0]   strip;
    logic         go;
    logic [255:0] data;
  } fill_beat_t;

  typedef struct packed {
    logic         valid;
    logic         context_valid;
    logic         phase;
    logic [1:0]   kind;
    logic         mb_slot;
    logic         window;
    logic [5:0]   row;
    logic [2:0]   strip;
    logic [255:0] data;
  } bus_beat_t;

  typedef struct packed {
    logic [5:0]  y_last;
    logic [5:0]  y_first;
    logic [6:0]  x_last;
    logic [6:0]  x_first;
    logic        base;
    logic [1:0]  windows;
    logic [2:0]  base_strip;
    logic [15:0] tag;
  } context_t;

  function automatic logic [1:0] queue_next(logic [1:0] pointer);
    return pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  // fill input registers: no logic ahead of them
  fill_beat_t fill_in;
  logic       fill_in_valid;
  logic       fill_in_open;
  logic       fill_take;

  always_ff @(posedge clk) begin
    fill_in <= {fill_kind, fill_window, fill_row, fill_strip, fill_go, fill_data};
    fill_in_valid <= fill_valid;
    fill_in_open <= fill_ready;
  end

  assign fill_take = fill_in_valid & fill_in_open;

  // fill queue
  fill_beat_t fill_queue [QUEUE_DEPTH];
  logic [1:0] fill_write_pointer;
  logic [1:0] fill_read_pointer;
  logic [1:0] fill_count;
  logic [1:0] fill_count_next;
  logic       fill_ready_q;
  logic       fill_pop;
  fill_beat_t head;
  logic       head_valid;

  assign head = fill_queue[fill_read_pointer];
  assign head_valid = fill_count != 2'd0;
  assign fill_count_next = fill_count + {1'b0, fill_take} - {1'b0, fill_pop};

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_queue[fill_write_pointer] <= fill_in;
    end
  end

  // Ready is registered, so it must leave room for the beat that may transfer while it is computed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_pointer <= '0;
      fill_read_pointer <= '0;
      fill_count <= '0;
      fill_ready_q <= 1'b0;
    end else begin
      if (fill_take) begin
        fill_write_pointer <= queue_next(fill_write_pointer);
      end
      if (fill_pop) begin
        fill_read_pointer <= queue_next(fill_read_pointer);
      end
      fill_count <= fill_count_next;
      fill_ready_q <= 3'(fill_count_next) + 3'(fill_ready_q) < 3'(QUEUE_DEPTH);
    end
  end

  assign fill_ready = fill_ready_q & port_rst_n;

  // releases and finished reads come back west in two stages
  logic [1:0] released_middle;
  logic [1:0] released_late;
  logic [1:0] reading_middle;
  logic [1:0] reading_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_middle <= '0;
      released_late <= '0;
      reading_middle <= '0;
      reading_late <= '0;
    end else begin
      released_middle <= released;
      released_late <= released_middle;
      reading_middle <= reading_done;
      reading_late <= reading_middle;
    end
  end

  // macroblock slots
  logic       phase;
  logic [1:0] block_wait;
  logic       current_valid;
  logic       current_slot;
  logic       next_slot;
  logic       go_turn;
  logic [1:0] occupied;
  logic [1:0] need_base;
  logic [1:0] base_sent;
  logic [1:0] go_beat_sent;
  logic [1:0] go_marker_sent;
  logic [1:0] reading_finished;

  // header fields and the layer entry that they select
  logic [1:0] spatial;
  logic [1:0] temporal;
  logic [2:0] entry;
  logic       base_applies;
  context_t   header_context;

  assign spatial = head.data[17:16];
  assign temporal = head.data[19:18];
  assign entry = (spatial == 2'd3 || temporal == 2'd3) ? 3'd0 : layer_entries[3 * spatial + temporal];
  assign base_applies = entry[2] && (spatial == 2'd1 || spatial == 2'd2);

  always_comb begin
    header_context.y_last = range_y_last;
    header_context.y_first = range_y_first;
    header_context.x_last = range_x_last;
    header_context.x_first = range_x_first;
    header_context.base = base_applies;
    header_context.windows = entry[1:0];
    header_context.base_strip = head.data[22:20];
    header_context.tag = head.data[15:0];
  end

  // scheduler: one go marker, block beat, window beat or header per cycle
  logic go_ready;
  logic block_open;
  logic send_go;
  logic send_upsampled;
  logic queue_turn;
  logic earlier_reading;
  logic window_open;
  logic take_header;
  logic take_block;
  logic take_window;
  logic drop_beat;
  logic go_on_beat;

  assign go_ready = go_beat_sent[go_turn] && !go_marker_sent[go_turn]
                    && (!need_base[go_turn] || base_sent[go_turn]);
  assign block_open = block_wait == 2'd0;
  assign send_go = go_ready;
  assign send_upsampled = !go_ready && upsampled_valid && block_open;
  assign queue_turn = !go_ready && !send_upsampled && head_valid;

  // A window beat waits while an earlier macroblock has batches to read. Before the go beat of the current
  // macroblock no batch of any slot can be outstanding, so its window beats may also use read cycles.
  assign earlier_reading = occupied[!current_slot] && !reading_finished[!current_slot];
  assign window_open = !earlier_reading && (phase || !go_beat_sent[current_slot]);

  assign take_header = queue_turn && head.kind == FILL_HEADER && !occupied[next_slot];
  assign take_block = queue_turn && head.kind == FILL_BLOCK && block_open && current_valid;
  assign take_window = queue_turn && head.kind == FILL_WINDOW && window_open && current_valid;
  assign drop_beat = queue_turn && (head.kind == ENGINE_FILL_GO || (!current_valid && head.kind != FILL_HEADER));
  assign fill_pop = take_header || take_block || take_window || drop_beat;
  assign go_on_beat = (take_block || take_window) && head.go;
  assign upsampled_take = send_upsampled;

  bus_beat_t bus_next;

  always_comb begin
    bus_next.valid = send_go || send_upsampled || take_block || take_window;
    bus_next.context_valid = take_header;
    bus_next.phase = phase;
    bus_next.kind = head.kind;
    bus_next.mb_slot = current_slot;
    bus_next.window = head.window;
    bus_next.row = head.row;
    bus_next.strip = head.strip;
    bus_next.data = head.data;
    if (send_go) begin
      bus_next.kind = ENGINE_FILL_GO;
      bus_next.mb_slot = go_turn;
    end else if (send_upsampled) begin
      bus_next.kind = FILL_BLOCK;
      bus_next.mb_slot = upsampled_slot;
      bus_next.row = {3'b001, upsampled_index};
      bus_next.data = upsampled_data;
    end else if (take_header) begin
      bus_next.mb_slot = next_slot;
      bus_next.data = 256'(header_context);
    end else if (take_block) begin
      bus_next.row = {3'b000, head.row[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      block_wait <= '0;
      current_valid <= 1'b0;
      current_slot <= 1'b0;
      next_slot <= 1'b0;
      go_turn <= 1'b0;
      occupied <= '0;
      need_base <= '0;
      base_sent <= '0;
      go_beat_sent <= '0;
      go_marker_sent <= '0;
      reading_finished <= '0;
    end else begin
      phase <= !phase;
      if (send_upsampled || take_block) begin
        block_wait <= 2'd3;
      end else if (block_wait != 2'd0) begin
        block_wait <= block_wait - 2'd1;
      end
      if (take_header) begin
        current_valid <= 1'b1;
        current_slot <= next_slot;
        next_slot <= !next_slot;
        occupied[next_slot] <= 1'b1;
        need_base[next_slot] <= base_applies;
        base_sent[next_slot] <= 1'b0;
        go_beat_sent[next_slot] <= 1'b0;
        go_marker_sent[next_slot] <= 1'b0;
        reading_finished[next_slot] <= 1'b0;
      end
      if (go_on_beat) begin
        go_beat_sent[current_slot] <= 1'b1;
      end
      if (send_go) begin
        go_marker_sent[go_turn] <= 1'b1;
        go_turn <= !go_turn;
      end
      if (send_upsampled && upsampled_index == 3'd7) begin
        base_sent[upsampled_slot] <= 1'b1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (released_late[slot]) begin
          occupied[slot] <= 1'b0;
        end
        if (reading_late[slot]) begin
          reading_finished[slot] <= 1'b1;
        end
      end
    end
  end

  // fill bus east along the spine; stage c + 1 feeds the engines of column c
  bus_beat_t bus [BUS_STAGES];

  always_ff @(posedge clk) begin
    bus[0] <= bus_next;
    for (int stage = 1; stage < BUS_STAGES; stage++) begin
      bus[stage] <= bus[stage - 1];
    end
    if (!rst_n) begin
      for (int stage = 0; stage < BUS_STAGES; stage++) begin
        bus[stage].valid <= 1'b0;
        bus[stage].context_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      engine_fill_valid[column] = bus[column + 1].valid;
      engine_fill_phase[column] = bus[column + 1].phase;
      engine_fill_kind[column] = bus[column + 1].kind;
      engine_fill_mb_slot[column] = bus[column + 1].mb_slot;
      engine_fill_window[column] = bus[column + 1].window;
      engine_fill_row[column] = bus[column + 1].row;
      engine_fill_strip[column] = bus[column + 1].strip;
      engine_fill_data[column] = bus[column + 1].data;
    end
  end

  // the east end carries contexts and go markers to the dispatcher and the merge
  context_t east_context;

  assign east_context = bus[BUS_STAGES - 1].data[$bits(context_t) - 1:0];
  assign context_valid = bus[BUS_STAGES - 1].context_valid;
  assign context_slot = bus[BUS_STAGES - 1].mb_slot;
  assign context_tag = east_context.tag;
  assign context_base_strip = east_context.base_strip;
  assign context_windows = east_context.windows;
  assign context_base = east_context.base;
  assign context_x_first = east_context.x_first;
  assign context_x_last = east_context.x_last;
  assign context_y_first = east_context.y_first;
  assign context_y_last = east_context.y_last;
  assign go_valid = bus[BUS_STAGES - 1].valid && bus[BUS_STAGES - 1].kind == ENGINE_FILL_GO;
  assign go_slot = bus[BUS_STAGES - 1].mb_slot;

  assign in_flight = {occupied[0] & occupied[1], occupied[0] ^ occupied[1]};
  assign result_counted = |released_late;

  // base-layer input registers: no logic ahead of them
  logic [87:0] base_in_data;
  logic        base_in_valid;
  logic        base_in_open;
  logic        base_take;

  always_ff @(posedge clk) begin
    base_in_data <= base_data;
    base_in_valid <= base_valid;
    base_in_open <= base_ready;
  end

  assign base_take = base_in_valid & base_in_open;

  // slots waiting for a base-layer block, in header order
  logic [1:0] waiting_slot;
  logic [1:0] waiting_count;
  logic [1:0] waiting_count_next;
  logic [3:0] base_row_count;
  logic [3:0] base_row_count_next;
  logic       base_block_end;
  logic       base_push;
  logic [4:0] owed_next;

  assign base_push = take_header && base_applies;
  assign base_block_end = base_take && base_row_count == 4'(BASE_ROWS - 1);
  assign waiting_count_next = waiting_count + {1'b0, base_push} - {1'b0, base_block_end};
  assign base_row_count_next = base_block_end ? 4'd0 : base_row_count + {3'd0, base_take};

  always_comb begin
    case (waiting_count_next)
      2'd0: owed_next = 5'd0;
      2'd1: owed_next = 5'(BASE_ROWS) - {1'b0, base_row_count_next};
      default: owed_next = 5'(2 * BASE_ROWS) - {1'b0, base_row_count_next};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= '0;
      base_row_count <= '0;
    end else begin
      waiting_count <= waiting_count_next;
      base_row_count <= base_row_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (base_block_end) begin
      waiting_slot[0] <= waiting_slot[1];
    end
    if (base_push) begin
      waiting_slot[1'(waiting_count - {1'b0, base_block_end})] <= next_slot;
    end
  end

  // base row queue
  logic [88:0] base_queue [QUEUE_DEPTH];
  logic [1:0]  base_write_pointer;
  logic [1:0]  base_read_pointer;
  logic [1:0]  base_count;
  logic [1:0]  base_count_next;
  logic        base_ready_q;
  logic        base_pop;

  assign base_pop = base_row_valid && base_row_ready;
  assign base_count_next = base_count + {1'b0, base_take} - {1'b0, base_pop};
  assign base_row_valid = base_count != 2'd0;
  assign {base_row_slot, base_row_data} = base_queue[base_read_pointer];

  always_ff @(posedge clk) begin
    if (base_take) begin
      base_queue[base_write_pointer] <= {waiting_slot[0], base_in_data};
    end
  end

  // ready only while an admitted macroblock still owes rows, with room for a transfer in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_write_pointer <= '0;
      base_read_pointer <= '0;
      base_count <= '0;
      base_ready_q <= 1'b0;
    end else begin
      if (base_take) begin
        base_write_pointer <= queue_next(base_write_pointer);
      end
      if (base_pop) begin
        base_read_pointer <= queue_next(base_read_pointer);
      end
      base_count <= base_count_next;
      base_ready_q <= 3'(base_count_next) + 3'(base_ready_q) < 3'(QUEUE_DEPTH)
                      && owed_next > 5'(base_ready_q);
    end
  end

  assign base_ready = base_ready_q & port_rst_n;

endmodule
