module fill_bcast
  import me_pkg::*;
#(
  parameter int COLUMNS = ENGINES / 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [COLUMNS-1:0]         column_rst_n,
  input  logic                       port_rst_n,

  // fill port
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [1:0]                 fill_kind,
  input  logic                       fill_window,
  input  logic [5:0]                 fill_row,
  input  logic [2:0]                 fill_strip,
  input  logic                       fill_go,
  input  logic [255:0]               fill_data,

  // base-layer port, bytes 0 to 10
  input  logic                       base_valid,
  output logic                       base_ready,
  input  logic [87:0]                base_data,

  // upsampler
  output logic                       base_row_valid,
  input  logic                       base_row_ready,
  output logic                       base_row_slot,
  output logic [87:0]                base_row_data,
  input  logic                       upsampled_valid,
  output logic                       upsampled_take,
  input  logic                       upsampled_slot,
  input  logic [2:0]                 upsampled_index,
  input  logic [255:0]               upsampled_data,

  // layer table
  input  logic [8:0][2:0]            layer_entries,
  input  logic [6:0]                 range_x_first,
  input  logic [6:0]                 range_x_last,
  input  logic [5:0]                 range_y_first,
  input  logic [5:0]                 range_y_last,
  output logic [1:0]                 in_flight,
  output logic                       result_counted,

  // engine fill bus, one stage per column
  output logic [COLUMNS-1:0]         engine_fill_valid,
  output logic [COLUMNS-1:0]         engine_fill_phase,
  output logic [COLUMNS-1:0][1:0]    engine_fill_kind,
  output logic [COLUMNS-1:0]         engine_fill_mb_slot,
  output logic [COLUMNS-1:0]         engine_fill_window,
  output logic [COLUMNS-1:0][5:0]    engine_fill_row,
  output logic [COLUMNS-1:0][2:0]    engine_fill_strip,
  output logic [COLUMNS-1:0][255:0]  engine_fill_data,

  // east end of the fill bus
  output logic                       context_valid,
  output logic                       context_slot,
  output logic [15:0]                context_tag,
  output logic [2:0]                 context_base_strip,
  output logic [1:0]                 context_windows,
  output logic                       context_base,
  output logic [6:0]                 context_x_first,
  output logic [6:0]                 context_x_last,
  output logic [5:0]                 context_y_first,
  output logic [5:0]                 context_y_last,
  output logic                       go_valid,
  output logic                       go_slot,

  // releases, from the spine stage of column 0
  input  logic                       release_valid,
  input  logic                       release_slot
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BASE_QUEUE_DEPTH = 3;
  localparam int BUS_STAGES = COLUMNS + 1;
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
    logic         header;
    logic         go;
    logic         phase;
    logic [1:0]   kind;
    logic         mb_slot;
    logic         window;
    logic [5:0]   row;
    logic [2:0]   strip;
    logic [255:0] data;
  } bus_beat_t;

  // a header as queued, with the configuration in force when it transferred at the port
  typedef struct packed {
    logic [5:0]      y_last;
    logic [5:0]      y_first;
    logic [6:0]      x_last;
    logic [6:0]      x_first;
    logic [8:0][2:0] layers;
    logic [2:0]      base_strip;
    logic [1:0]      temporal;
    logic [1:0]      spatial;
    logic [15:0]     tag;
  } header_entry_t;

  // a header's search context, as the dispatcher and the merge take it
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

  function automatic logic [1:0] base_queue_next(logic [1:0] pointer);
    return pointer == 2'(BASE_QUEUE_DEPTH - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  // the strip slot that a macroblock with window base slot b leaves unread, (b + 4) mod 5
  function automatic logic [2:0] free_strip_of(logic [2:0] base_slot);
    return base_slot == 3'd0 ? 3'(STRIP_SLOTS - 1) : base_slot - 3'd1;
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

  // A header takes a copy of the layer table and the search range into its queue entry, so that a register
  // write that completes after the header has transferred never reaches it.
  header_entry_t in_header;
  fill_beat_t    queue_in;

  always_comb begin
    in_header.y_last = range_y_last;
    in_header.y_first = range_y_first;
    in_header.x_last = range_x_last;
    in_header.x_first = range_x_first;
    in_header.layers = layer_entries;
    in_header.base_strip = fill_in.data[22:20];
    in_header.temporal = fill_in.data[19:18];
    in_header.spatial = fill_in.data[17:16];
    in_header.tag = fill_in.data[15:0];
    queue_in = fill_in;
    if (fill_in.kind == FILL_HEADER) begin
      queue_in.data = 256'(in_header);
    end
  end

  // fill queue
  fill_beat_t fill_queue [QUEUE_DEPTH];
  logic [1:0] fill_write_pointer;
  logic [1:0] fill_read_pointer;
  logic [2:0] fill_count;
  logic       fill_ready_q;
  logic       fill_pop;
  fill_beat_t head;
  logic       head_valid;

  assign head = fill_queue[fill_read_pointer];
  assign head_valid = fill_count != 3'd0;

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_queue[fill_write_pointer] <= queue_in;
    end
  end

  // context of the header at the head of the queue
  header_entry_t head_header;
  logic [2:0]    head_entry;
  logic          head_range_usable;
  context_t      head_context;

  assign head_header = head.data[$bits(header_entry_t)-1:0];
  assign head_entry = (head_header.spatial == 2'd3 || head_header.temporal == 2'd3)
                      ? 3'd0 : head_header.layers[3 * head_header.spatial + head_header.temporal];
  assign head_range_usable = head_header.x_first <= head_header.x_last && head_header.x_last <= 7'(MAX_POS_X)
                             && head_header.y_first <= head_header.y_last && head_header.y_last <= 6'(MAX_POS_Y);

  always_comb begin
    head_context.y_last = head_header.y_last;
    head_context.y_first = head_header.y_first;
    head_context.x_last = head_header.x_last;
    head_context.x_first = head_header.x_first;
    head_context.base = head_entry[2] && (head_header.spatial == 2'd1 || head_header.spatial == 2'd2);
    head_context.windows = head_entry[1:0] & {2{head_range_usable}};
    head_context.base_strip = head_header.base_strip;
    head_context.tag = head_header.tag;
  end

  // releases, registered where they arrive
  logic [1:0] released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released[0] <= release_valid && !release_slot;
      released[1] <= release_valid && release_slot;
    end
  end

  // macroblocks admitted at the port and not yet known to be released
  logic [1:0] admitted;
  logic [1:0] admitted_next;
  logic       header_taken;

  assign header_taken = fill_take && fill_in.kind == FILL_HEADER;
  assign admitted_next = admitted + {1'b0, header_taken} - {1'b0, |released};

  // Ready is registered, so it leaves room for the beats that may transfer before it can fall again. It does not
  // count a beat leaving the queue in the same cycle, which keeps the scheduler off this path, and the fourth
  // entry keeps full rate all the same. No header may transfer while two macroblocks are in flight, and ready
  // cannot see the next beat, so with two admitted it rises only for a beat that the port holds now and that is
  // not a header. fill_valid and fill_kind therefore reach the ready flop through a few gates.
  logic header_offered;
  logic transfer_now;
  logic room_next;
  logic headers_open;

  assign header_offered = fill_valid && fill_kind == FILL_HEADER;
  assign transfer_now = fill_valid && fill_ready;
  assign room_next = fill_count + 3'(fill_take) + 3'(fill_ready_q) < 3'(QUEUE_DEPTH);

  always_comb begin
    case (admitted_next)
      2'd0: headers_open = 1'b1;
      2'd1: headers_open = !(transfer_now && header_offered);
      default: headers_open = !transfer_now && fill_valid && !header_offered;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_pointer <= '0;
      fill_read_pointer <= '0;
      fill_count <= '0;
      fill_ready_q <= 1'b0;
      admitted <= '0;
    end else begin
      if (fill_take) begin
        fill_write_pointer <= fill_write_pointer + 2'd1;
      end
      if (fill_pop) begin
        fill_read_pointer <= fill_read_pointer + 2'd1;
      end
      fill_count <= fill_count + 3'(fill_take) - 3'(fill_pop);
      fill_ready_q <= room_next && headers_open;
      admitted <= admitted_next;
    end
  end

  assign fill_ready = fill_ready_q & port_rst_n;

  // macroblock slots
  logic            phase;
  logic [1:0]      block_wait;
  logic            current_valid;
  logic            current_slot;
  logic            next_slot;
  logic            go_turn;
  logic [1:0]      occupied;
  logic [1:0]      searched;
  logic [1:0]      need_base;
  logic [1:0]      base_sent;
  logic [1:0]      go_beat_sent;
  logic [1:0]      go_marker_sent;
  logic [1:0][2:0] free_strip;

  // scheduler: one go marker, block beat, window beat or header per cycle
  logic go_ready;
  logic block_open;
  logic upsampled_seen;
  logic send_go;
  logic send_upsampled;
  logic queue_turn;
  logic earlier_busy;
  logic strip_in_use;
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
  assign send_upsampled = !go_ready && upsampled_seen && block_open;
  assign queue_turn = !go_ready && !send_upsampled && head_valid;

  // A window beat waits only while the earlier macroblock, until its release, reads the beat's strip slot. Read
  // cycles are also used before the go beat of the current macroblock once the earlier one is released, when no
  // batch of any slot can be outstanding.
  assign earlier_busy = occupied[!current_slot];
  assign strip_in_use = earlier_busy && head.strip != free_strip[!current_slot];
  assign window_open = !strip_in_use && (phase || (!earlier_busy && !go_beat_sent[current_slot]));

  assign take_header = queue_turn && head.kind == FILL_HEADER && !occupied[next_slot];
  assign take_block = queue_turn && head.kind == FILL_BLOCK && block_open && current_valid;
  assign take_window = queue_turn && head.kind == FILL_WINDOW && window_open && current_valid;
  assign drop_beat = queue_turn && (head.kind == ENGINE_FILL_GO || (!current_valid && head.kind != FILL_HEADER));
  assign fill_pop = take_header || take_block || take_window || drop_beat;
  assign go_on_beat = (take_block || take_window) && head.go;
  assign upsampled_take = send_upsampled;

  // A macroblock without a candidate sends its go event to the dispatcher alone. The engines never load its
  // slot, so a load cannot outlive its quick release and run into the next macroblock of the slot.
  bus_beat_t bus_next;

  always_comb begin
    bus_next.valid = (send_go && searched[go_turn]) || send_upsampled || take_block || take_window;
    bus_next.header = take_header;
    bus_next.go = send_go;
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
      bus_next.data = 256'(head_context);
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
      searched <= '0;
      need_base <= '0;
      base_sent <= '0;
      go_beat_sent <= '0;
      go_marker_sent <= '0;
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
        searched[next_slot] <= head_context.base || head_context.windows != 2'b00;
        need_base[next_slot] <= head_context.base;
        base_sent[next_slot] <= 1'b0;
        go_beat_sent[next_slot] <= 1'b0;
        go_marker_sent[next_slot] <= 1'b0;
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
        if (released[slot]) begin
          occupied[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      free_strip[next_slot] <= free_strip_of(head_context.base_strip);
    end
  end

  // The upsampler stands in the west hub, away from the scheduler, so its valid is registered here first. The
  // copy may stay high for a cycle after a take, while block_wait keeps the next take off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upsampled_seen <= 1'b0;
    end else begin
      upsampled_seen <= upsampled_valid && !upsampled_take;
    end
  end

  // fill bus east along the spine; stage c + 1 feeds the engines of column c and takes that column's reset
  bus_beat_t bus [BUS_STAGES];

  always_ff @(posedge clk) begin
    bus[0] <= bus_next;
    if (!rst_n) begin
      bus[0].valid <= 1'b0;
      bus[0].header <= 1'b0;
      bus[0].go <= 1'b0;
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_bus
    always_ff @(posedge clk) begin
      bus[column + 1] <= bus[column];
      if (!column_rst_n[column]) begin
        bus[column + 1].valid <= 1'b0;
        bus[column + 1].header <= 1'b0;
        bus[column + 1].go <= 1'b0;
      end
    end

    assign engine_fill_valid[column] = bus[column + 1].valid;
    assign engine_fill_phase[column] = bus[column + 1].phase;
    assign engine_fill_kind[column] = bus[column + 1].kind;
    assign engine_fill_mb_slot[column] = bus[column + 1].mb_slot;
    assign engine_fill_window[column] = bus[column + 1].window;
    assign engine_fill_row[column] = bus[column + 1].row;
    assign engine_fill_strip[column] = bus[column + 1].strip;
    assign engine_fill_data[column] = bus[column + 1].data;
  end

  // the east end carries contexts and go events to the dispatcher and the merge, registered once more beside them
  logic     east_header;
  logic     east_go;
  logic     east_slot;
  context_t east_context;

  always_ff @(posedge clk) begin
    east_slot <= bus[BUS_STAGES - 1].mb_slot;
    east_context <= bus[BUS_STAGES - 1].data[$bits(context_t) - 1:0];
    if (!column_rst_n[COLUMNS - 1]) begin
      east_header <= 1'b0;
      east_go <= 1'b0;
    end else begin
      east_header <= bus[BUS_STAGES - 1].header;
      east_go <= bus[BUS_STAGES - 1].go;
    end
  end

  assign context_valid = east_header;
  assign context_slot = east_slot;
  assign context_tag = east_context.tag;
  assign context_base_strip = east_context.base_strip;
  assign context_windows = east_context.windows;
  assign context_base = east_context.base;
  assign context_x_first = east_context.x_first;
  assign context_x_last = east_context.x_last;
  assign context_y_first = east_context.y_first;
  assign context_y_last = east_context.y_last;
  assign go_valid = east_go;
  assign go_slot = east_slot;

  assign in_flight = admitted;
  assign result_counted = |released;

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
  logic       base_push_slot;
  logic [4:0] owed_next;

  // a header that needs a base-layer block is counted a cycle after it leaves the queue, off the scheduler's path
  always_ff @(posedge clk) begin
    base_push_slot <= next_slot;
    if (!rst_n) begin
      base_push <= 1'b0;
    end else begin
      base_push <= take_header && head_context.base;
    end
  end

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
      waiting_slot[1'(waiting_count - {1'b0, base_block_end})] <= base_push_slot;
    end
  end

  // base row queue
  logic [88:0] base_queue [BASE_QUEUE_DEPTH];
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
        base_write_pointer <= base_queue_next(base_write_pointer);
      end
      if (base_pop) begin
        base_read_pointer <= base_queue_next(base_read_pointer);
      end
      base_count <= base_count_next;
      base_ready_q <= 3'(base_count_next) + 3'(base_ready_q) < 3'(BASE_QUEUE_DEPTH)
                      && owed_next > 5'(base_ready_q);
    end
  end

  assign base_ready = base_ready_q & port_rst_n;

  assert property (@(posedge clk) disable iff (!rst_n) !(header_taken && admitted == 2'd2 && !(|released)))
    else $error("fill_bcast: header transferred while two macroblocks were in flight");

endmodule
