module cand_seq
  import me_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   fill_valid,
  input  logic                   fill_phase,
  input  logic [1:0]             fill_kind,
  input  logic                   fill_mb_slot,
  input  logic                   fill_window,
  input  logic [5:0]             fill_row,
  input  logic [2:0]             fill_strip,
  input  logic [255:0]           fill_data,
  input  logic                   batch_valid,
  input  batch_t                 batch_data,
  input  logic                   pred_valid,
  input  logic                   pred_slot,
  input  predictor_t             pred_data,
  input  logic                   release_valid,
  input  logic                   release_slot,
  output logic                   credit_return,

  output logic [1:0][3:0]        window_enable,
  output logic [1:0]             window_write,
  output logic [1:0][3:0][7:0]   window_address,
  output logic [1:0][255:0]      window_data,

  output logic                   row_read,
  output logic                   row_window,
  output logic [2:0]             row_rotate,
  output logic [3:0]             row_groups,
  output logic [3:0]             row_index,
  output logic                   row_slot,

  output logic                   block_enable,
  output logic                   block_write,
  output logic [6:0]             block_address,
  output logic [63:0]            block_write_data,

  output logic                   load_read,
  output logic                   load_base,
  output logic [4:0]             load_word,
  output logic                   load_slot,
  output logic [1:0]             load_flush,
  input  logic                   load_done,
  input  logic                   load_done_slot,

  output logic                   item_push,
  output batch_t                 item,
  input  logic                   item_room,
  input  logic                   batch_retired,
  output logic [1:0]             batches_pending,

  output logic [1:0]             pred_present,
  output predictor_t [1:0]       predictor
);

  // predictor registers per slot; a predictor that meets a release of its slot belongs to the next macroblock
  logic [1:0]       pred_present_q;
  predictor_t [1:0] predictor_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_present_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pred_valid && pred_slot == 1'(s)) begin
          pred_present_q[s] <= 1'b1;
        end else if (release_valid && release_slot == 1'(s)) begin
          pred_present_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (pred_valid && pred_slot == 1'(s)) begin
        predictor_q[s] <= pred_data;
      end
    end
  end

  assign pred_present = pred_present_q;
  assign predictor = predictor_q;

  // go marker and load state per slot
  // A go marker or a release of a slot ends any load of that slot in progress, and the SAD array drops the
  // load's words still in flight, so that a load begun for one macroblock never marks the next one loaded. The
  // go marker then starts the load again from its first word.
  logic [1:0] go_q;
  logic [1:0] load_begun_q;
  logic [1:0] loaded_q;
  logic       go_arrive;
  logic [1:0] go_slot;
  logic [1:0] release_slots;
  logic [1:0] load_stop;
  logic       load_start;
  logic       load_start_slot;

  assign go_arrive = fill_valid && fill_kind == ENGINE_FILL_GO;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      go_slot[s] = go_arrive && fill_mb_slot == 1'(s);
      release_slots[s] = release_valid && release_slot == 1'(s);
      load_stop[s] = go_slot[s] || release_slots[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= '0;
      load_begun_q <= '0;
      loaded_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (go_slot[s]) begin
          go_q[s] <= 1'b1;
        end else if (release_slots[s]) begin
          go_q[s] <= 1'b0;
        end

        if (load_stop[s]) begin
          load_begun_q[s] <= 1'b0;
        end else if (load_start && load_start_slot == 1'(s)) begin
          load_begun_q[s] <= 1'b1;
        end

        if (load_stop[s]) begin
          loaded_q[s] <= 1'b0;
        end else if (load_done && load_done_slot == 1'(s)) begin
          loaded_q[s] <= 1'b1;
        end
      end
    end
  end

  assign load_flush = load_stop;

  // block beat write buffer
  logic         block_arrive;
  logic         block_busy_q;
  logic [1:0]   block_word_q;
  logic [4:0]   block_beat_q;
  logic [255:0] block_data_q;
  logic         block_clk;

  assign block_arrive = fill_valid && fill_kind == FILL_BLOCK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_busy_q <= 1'b0;
      block_word_q <= '0;
    end else if (block_arrive) begin
      block_busy_q <= 1'b1;
      block_word_q <= '0;
    end else if (block_busy_q) begin
      block_busy_q <= block_word_q != 2'd3;
      block_word_q <= block_word_q + 2'd1;
    end
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_arrive || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data_q <= fill_data;
    block_beat_q <= {fill_mb_slot, fill_row[3:0]};
  end

  // current-block load, interleaving current word i and base word i
  logic       load_active_q;
  logic       load_slot_q;
  logic [5:0] load_step_q;
  logic [1:0] load_wanted;
  logic       load_abort;

  assign load_wanted = go_q & ~load_begun_q & ~load_stop;
  assign load_start = !load_active_q && load_wanted != 2'b00;
  assign load_start_slot = !load_wanted[0];
  assign load_abort = load_active_q && load_stop[load_slot_q];
  assign load_read = load_active_q && !block_busy_q && !load_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active_q <= 1'b0;
      load_slot_q <= 1'b0;
      load_step_q <= '0;
    end else if (load_start) begin
      load_active_q <= 1'b1;
      load_slot_q <= load_start_slot;
      load_step_q <= '0;
    end else if (load_abort) begin
      load_active_q <= 1'b0;
    end else if (load_read) begin
      load_active_q <= load_step_q != 6'd63;
      load_step_q <= load_step_q + 6'd1;
    end
  end

  assign load_base = load_step_q[0];
  assign load_word = load_step_q[5:1];
  assign load_slot = load_slot_q;

  // block buffer port: beat words have priority over loads
  assign block_write = block_busy_q;
  assign block_enable = block_busy_q || load_read;
  assign block_address = block_busy_q ? {block_beat_q, block_word_q} : {load_slot_q, load_base, load_word};
  assign block_write_data = block_data_q[64 * block_word_q +: 64];

  // batch queue
  logic [1:0]       queue_valid_q;
  batch_t [1:0]     queue_q;
  batch_t           head;
  logic             head_ready;
  logic             token_start;
  logic             batch_start;
  logic             pop;
  logic             read_active_q;
  logic [1:0]       batches_pending_q;
  logic             credit_return_q;

  // a batch starts while at most one started batch awaits its cost, as the accumulators and the hold keep two
  assign head = queue_q[0];
  assign head_ready = queue_valid_q[0] && loaded_q[head.mb_slot] && item_room;
  assign token_start = head_ready && head.token;
  assign batch_start = head_ready && !head.token && !read_active_q && batches_pending_q < 2'd2;
  assign pop = token_start || batch_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else if (pop) begin
      queue_valid_q[0] <= queue_valid_q[1] || batch_valid;
      queue_valid_q[1] <= queue_valid_q[1] && batch_valid;
    end else begin
      queue_valid_q[0] <= queue_valid_q[0] || batch_valid;
      queue_valid_q[1] <= queue_valid_q[1] || (queue_valid_q[0] && batch_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !queue_valid_q[0]) begin
      queue_q[0] <= queue_valid_q[1] ? queue_q[1] : batch_data;
    end
    if (batch_valid && (pop ? queue_valid_q[1] : queue_valid_q[0])) begin
      queue_q[1] <= batch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      batches_pending_q <= '0;
    end else begin
      credit_return_q <= pop;
      batches_pending_q <= batches_pending_q + 2'(batch_start) - 2'(batch_retired);
    end
  end

  assign credit_return = credit_return_q;
  assign batches_pending = batches_pending_q;
  assign item_push = pop;
  assign item = head;

  // bank addressing of the batch's first row
  logic [3:0]      first_group;
  logic [7:0]      first_row_word;
  logic [3:0][7:0] first_address;
  logic [3:0]      first_groups;

  assign first_group = head.first_x[6:3];
  assign first_row_word = {head.pos_y, 2'b00} + 8'(head.pos_y);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [2:0] group_strip;
      logic [3:0] strip_sum;
      logic [2:0] strip;
      offset = 2'(b) - first_group[1:0];
      group_strip = 3'((5'(first_group) + 5'(offset)) >> 2);
      strip_sum = 4'(head.base_strip) + 4'(group_strip);
      strip = (strip_sum >= 4'd5) ? 3'(strip_sum - 4'd5) : strip_sum[2:0];
      first_groups[b] = !group_strip[2];
      first_address[b] = first_row_word + 8'(strip);
    end
  end

  // window write registers, one per window, so that no register drives the banks of both windows
  // A window beat is written in the cycle after it leaves the input register, so the write stage carries the
  // beat's slot bit along, and rows are read only in cycles whose write stage holds a read slot.
  logic                  window_beat;
  logic [7:0]            beat_address;
  logic [1:0]            write_valid_q;
  logic                  write_phase_q;
  logic [1:0][7:0]       write_address;

  assign window_beat = fill_valid && fill_kind == FILL_WINDOW;
  assign beat_address = {fill_row, 2'b00} + 8'(fill_row) + 8'(fill_strip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
      write_phase_q <= 1'b0;
    end else begin
      write_phase_q <= fill_phase;
      for (int w = 0; w < 2; w++) begin
        write_valid_q[w] <= window_beat && fill_window == 1'(w);
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_write
    logic         write_clk;
    logic [7:0]   address_q;
    logic [255:0] data_q;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      ((window_beat && fill_window == 1'(w)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      address_q <= beat_address;
      data_q <= fill_data;
    end

    assign write_address[w] = address_q;
    assign window_data[w] = data_q;
  end

  // row reads, never in two cycles running
  logic            read_wait_q;
  logic [3:0]      read_row_q;
  logic [3:0][7:0] read_address_q;
  logic [3:0]      read_groups_q;
  logic            read_window_q;
  logic [2:0]      read_rotate_q;
  logic            read_slot_q;

  assign row_read = read_active_q && !write_phase_q && !read_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_wait_q <= 1'b0;
      read_row_q <= '0;
    end else begin
      read_wait_q <= row_read;
      if (batch_start) begin
        read_active_q <= 1'b1;
        read_row_q <= '0;
      end else if (row_read) begin
        read_active_q <= read_row_q != 4'd15;
        read_row_q <= read_row_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      read_address_q <= first_address;
      read_groups_q <= first_groups;
      read_window_q <= head.window;
      read_rotate_q <= head.first_x[4:2];
      read_slot_q <= head.mb_slot;
    end else if (row_read) begin
      for (int b = 0; b < 4; b++) begin
        read_address_q[b] <= read_address_q[b] + 8'd5;
      end
    end
  end

  assign row_window = read_window_q;
  assign row_rotate = read_rotate_q;
  assign row_groups = read_groups_q;
  assign row_index = read_row_q;
  assign row_slot = read_slot_q;

  // window bank ports
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      window_write[w] = write_valid_q[w];
      for (int b = 0; b < 4; b++) begin
        window_enable[w][b] = write_valid_q[w] || (row_read && read_window_q == 1'(w) && read_groups_q[b]);
        window_address[w][b] = write_valid_q[w] ? write_address[w] : read_address_q[b];
      end
    end
  end

  // the top keeps to two credits and to one block beat in four cycles
  assert property (@(posedge clk) disable iff (!rst_n) !(batch_valid && queue_valid_q[1] && !pop))
    else $error("cand_seq: batch queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(block_arrive && block_busy_q && block_word_q != 2'd3))
    else $error("cand_seq: block beat before the previous one was written");

  // a slot is released before its next go marker, and only once none of its batches is queued here
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(go_arrive && loaded_q[fill_mb_slot]))
    else $error("cand_seq: go marker for slot %0d while it is loaded", fill_mb_slot);

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(release_valid && ((queue_valid_q[0] && queue_q[0].mb_slot == release_slot)
                                       || (queue_valid_q[1] && queue_q[1].mb_slot == release_slot))))
    else $error("cand_seq: release of slot %0d with a batch of it queued", release_slot);

  // a finished load always belongs to the slot's current go marker
  assert property (@(posedge clk) disable iff (!rst_n)
                   load_done |-> go_q[load_done_slot] && load_begun_q[load_done_slot] && !loaded_q[load_done_slot])
    else $error("cand_seq: load of slot %0d finished without its go marker", load_done_slot);

endmodule
