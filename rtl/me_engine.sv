module me_engine
  import me_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  input  logic                          fill_valid,
  input  logic                          fill_phase,
  input  logic [1:0]                    fill_kind,
  input  logic                          fill_mb_slot,
  input  logic                          fill_window,
  input  logic [5:0]                    fill_row,
  input  logic [2:0]                    fill_strip,
  input  logic [255:0]                  fill_data,

  input  logic                          batch_valid,
  input  batch_t                        batch_data,
  output logic                          credit_return,

  input  logic                          pred_valid,
  input  logic                          pred_slot,
  input  predictor_t                    pred_data,
  input  logic                          release_valid,
  input  logic                          release_slot,

  output logic                          ret_valid,
  output logic                          ret_slot,
  output shape_best_t                   ret_data
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset registered at the pin
  // The reset arrives as late as the other inputs and reaches nearly every register, so it takes a register of
  // its own here. The engine then enters and leaves reset one cycle after the top.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // inputs registered at the pins
  logic         fill_valid_q;
  logic         fill_phase_q;
  logic [1:0]   fill_kind_q;
  logic         fill_mb_slot_q;
  logic         fill_window_q;
  logic [5:0]   fill_row_q;
  logic [2:0]   fill_strip_q;
  logic [255:0] fill_data_q;
  logic         batch_valid_q;
  batch_t       batch_data_q;
  logic         pred_valid_q;
  logic         pred_slot_q;
  predictor_t   pred_data_q;
  logic         release_valid_q;
  logic         release_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fill_valid_q <= 1'b0;
      fill_phase_q <= 1'b0;
      batch_valid_q <= 1'b0;
      pred_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      fill_phase_q <= fill_phase;
      batch_valid_q <= batch_valid;
      pred_valid_q <= pred_valid;
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_kind_q <= fill_kind;
    fill_mb_slot_q <= fill_mb_slot;
    fill_window_q <= fill_window;
    fill_row_q <= fill_row;
    fill_strip_q <= fill_strip;
    fill_data_q <= fill_data;
    batch_data_q <= batch_data;
    pred_slot_q <= pred_slot;
    pred_data_q <= pred_data;
    release_slot_q <= release_slot;
  end

  // sequencer
  logic [1:0][3:0]        window_enable;
  logic [1:0]             window_write;
  logic [1:0][3:0][7:0]   window_address;
  logic [1:0][255:0]      window_data;
  logic [1:0][3:0][63:0]  window_read_data;
  logic                   row_read;
  logic                   row_window;
  logic [2:0]             row_rotate;
  logic [3:0]             row_groups;
  logic [3:0]             row_index;
  logic                   row_slot;
  logic                   block_enable;
  logic                   block_write;
  logic [6:0]             block_address;
  logic [63:0]            block_write_data;
  logic [63:0]            block_read_data;
  logic                   load_read;
  logic                   load_base;
  logic [4:0]             load_word;
  logic                   load_slot;
  logic [1:0]             load_flush;
  logic                   load_done;
  logic                   load_done_slot;
  logic                   item_push;
  batch_t                 item;
  logic                   item_room;
  logic                   head_batch;
  logic                   batch_retired;
  logic [1:0]             batches_pending;
  logic [1:0]             pred_present;
  predictor_t [1:0]       predictor;

  cand_seq u_cand_seq (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid_q),
    .fill_phase       (fill_phase_q),
    .fill_kind        (fill_kind_q),
    .fill_mb_slot     (fill_mb_slot_q),
    .fill_window      (fill_window_q),
    .fill_row         (fill_row_q),
    .fill_strip       (fill_strip_q),
    .fill_data        (fill_data_q),
    .batch_valid      (batch_valid_q),
    .batch_data       (batch_data_q),
    .pred_valid       (pred_valid_q),
    .pred_slot        (pred_slot_q),
    .pred_data        (pred_data_q),
    .release_valid    (release_valid_q),
    .release_slot     (release_slot_q),
    .credit_return    (credit_return),
    .window_enable    (window_enable),
    .window_write     (window_write),
    .window_address   (window_address),
    .window_data      (window_data),
    .row_read         (row_read),
    .row_window       (row_window),
    .row_rotate       (row_rotate),
    .row_groups       (row_groups),
    .row_index        (row_index),
    .row_slot         (row_slot),
    .block_enable     (block_enable),
    .block_write      (block_write),
    .block_address    (block_address),
    .block_write_data (block_write_data),
    .load_read        (load_read),
    .load_base        (load_base),
    .load_word        (load_word),
    .load_slot        (load_slot),
    .load_flush       (load_flush),
    .load_done        (load_done),
    .load_done_slot   (load_done_slot),
    .item_push        (item_push),
    .item             (item),
    .item_room        (item_room),
    .batch_retired    (batch_retired),
    .batches_pending  (batches_pending),
    .pred_present     (pred_present),
    .predictor        (predictor)
  );

  // window banks, bank b of a window holds the 8-pixel groups g with g mod 4 = b
  sram_256x64 u_window0_bank0 (
    .clk        (clk),
    .enable     (window_enable[0][0]),
    .write      (window_write[0]),
    .address    (window_address[0][0]),
    .write_data (window_data[0][63:0]),
    .read_data  (window_read_data[0][0])
  );

  sram_256x64 u_window0_bank1 (
    .clk        (clk),
    .enable     (window_enable[0][1]),
    .write      (window_write[0]),
    .address    (window_address[0][1]),
    .write_data (window_data[0][127:64]),
    .read_data  (window_read_data[0][1])
  );

  sram_256x64 u_window0_bank2 (
    .clk        (clk),
    .enable     (window_enable[0][2]),
    .write      (window_write[0]),
    .address    (window_address[0][2]),
    .write_data (window_data[0][191:128]),
    .read_data  (window_read_data[0][2])
  );

  sram_256x64 u_window0_bank3 (
    .clk        (clk),
    .enable     (window_enable[0][3]),
    .write      (window_write[0]),
    .address    (window_address[0][3]),
    .write_data (window_data[0][255:192]),
    .read_data  (window_read_data[0][3])
  );

  sram_256x64 u_window1_bank0 (
    .clk        (clk),
    .enable     (window_enable[1][0]),
    .write      (window_write[1]),
    .address    (window_address[1][0]),
    .write_data (window_data[1][63:0]),
    .read_data  (window_read_data[1][0])
  );

  sram_256x64 u_window1_bank1 (
    .clk        (clk),
    .enable     (window_enable[1][1]),
    .write      (window_write[1]),
    .address    (window_address[1][1]),
    .write_data (window_data[1][127:64]),
    .read_data  (window_read_data[1][1])
  );

  sram_256x64 u_window1_bank2 (
    .clk        (clk),
    .enable     (window_enable[1][2]),
    .write      (window_write[1]),
    .address    (window_address[1][2]),
    .write_data (window_data[1][191:128]),
    .read_data  (window_read_data[1][2])
  );

  sram_256x64 u_window1_bank3 (
    .clk        (clk),
    .enable     (window_enable[1][3]),
    .write      (window_write[1]),
    .address    (window_address[1][3]),
    .write_data (window_data[1][255:192]),
    .read_data  (window_read_data[1][3])
  );

  // current and upsampled base blocks of both slots
  sram_128x64 u_block_buffer (
    .clk        (clk),
    .enable     (block_enable),
    .write      (block_write),
    .address    (block_address),
    .write_data (block_write_data),
    .read_data  (block_read_data)
  );

  // alignment
  logic                                 align_valid;
  logic                                 align_half;
  logic [3:0]                           align_row;
  logic                                 align_slot;
  logic                                 operand_valid;
  logic                                 operand_half;
  logic [3:0]                           operand_row;
  logic [CANDIDATE_COLUMNS+6:0][7:0]    operand;

  window_align u_window_align (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .row_read       (row_read),
    .row_window     (row_window),
    .row_rotate     (row_rotate),
    .row_groups     (row_groups),
    .row_index      (row_index),
    .row_slot       (row_slot),
    .bank_read_data (window_read_data),
    .align_valid    (align_valid),
    .align_half     (align_half),
    .align_row      (align_row),
    .align_slot     (align_slot),
    .operand_valid  (operand_valid),
    .operand_half   (operand_half),
    .operand_row    (operand_row),
    .operand        (operand)
  );

  // SAD array
  logic [1:0][15:0]                         base_total;
  logic [1:0][3:0][13:0]                    base_quadrant;
  logic                                     result_valid;
  logic [CANDIDATE_COLUMNS-1:0][15:0]       result_total;
  logic [CANDIDATE_COLUMNS-1:0][3:0][13:0]  result_quadrant;
  logic                                     result_taken;

  sad_array u_sad_array (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .align_valid     (align_valid),
    .align_half      (align_half),
    .align_row       (align_row),
    .align_slot      (align_slot),
    .operand_valid   (operand_valid),
    .operand_half    (operand_half),
    .operand_row     (operand_row),
    .operand         (operand),
    .load_read       (load_read),
    .load_base       (load_base),
    .load_word       (load_word),
    .load_slot       (load_slot),
    .load_flush      (load_flush),
    .block_read_data (block_read_data),
    .load_done       (load_done),
    .load_done_slot  (load_done_slot),
    .base_total      (base_total),
    .base_quadrant   (base_quadrant),
    .result_valid    (result_valid),
    .result_total    (result_total),
    .result_quadrant (result_quadrant),
    .result_taken    (result_taken)
  );

  // cost and best candidates
  cost_track u_cost_track (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .item_push       (item_push),
    .item            (item),
    .item_room       (item_room),
    .head_batch      (head_batch),
    .batch_retired   (batch_retired),
    .pred_present    (pred_present),
    .predictor       (predictor),
    .result_valid    (result_valid),
    .result_total    (result_total),
    .result_quadrant (result_quadrant),
    .result_taken    (result_taken),
    .base_total      (base_total),
    .base_quadrant   (base_quadrant),
    .ret_valid       (ret_valid),
    .ret_slot        (ret_slot),
    .ret_data        (ret_data)
  );

  // a bank is never read and written in one cycle
  for (genvar w = 0; w < 2; w++) begin : g_bank_check
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_n_q)
                       !(window_write[w] && row_read && row_window == 1'(w) && row_groups[b]))
        else $error("me_engine: window %0d bank %0d read and written in one cycle", w, b);
    end
  end

  // latency share: a batch whose predictor is present and which has nothing ahead of it at the cost stage
  // returns within 8 cycles of the edge that issues its last row read. The ninth sample sees ret_valid
  // loaded at the eighth edge, and a reset in between ends the check.
  logic last_read_timed;
  logic returned_or_reset;

  assign last_read_timed = row_read && row_index == 4'd15 && pred_present[row_slot] && head_batch && batches_pending == 2'd1;
  assign returned_or_reset = ret_valid || !rst_n_q;

  assert property (@(posedge clk) disable iff (!rst_n_q)
                   $past(last_read_timed, 9) |-> ret_valid || $past(returned_or_reset, 1) || $past(returned_or_reset, 2)
                                                 || $past(returned_or_reset, 3) || $past(returned_or_reset, 4)
                                                 || $past(returned_or_reset, 5) || $past(returned_or_reset, 6)
                                                 || $past(returned_or_reset, 7) || $past(returned_or_reset, 8))
    else $error("me_engine: batch returned more than 8 cycles after its last row read");

endmodule
