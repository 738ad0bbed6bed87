module me_top
  import me_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [1:0]                 fill_kind,
  input  logic                       fill_window,
  input  logic [5:0]                 fill_row,
  input  logic [2:0]                 fill_strip,
  input  logic                       fill_go,
  input  logic [255:0]               fill_data,

  input  logic                       base_valid,
  output logic                       base_ready,
  input  logic [127:0]               base_data,

  input  logic                       pred_valid,
  output logic                       pred_ready,
  input  logic [95:0]                pred_data,

  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [191:0]               result_data,

  input  logic                       ring_in_valid,
  input  logic [47:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [47:0]                ring_out_data
);

  localparam int COLUMNS = ENGINES / 2;
  localparam int ENGINE_CHAINS = ENGINES * ENGINE_SCAN_CHAINS;
  localparam int ENGINE_CHAINS_PER_TOP_CHAIN = 3;
  localparam int CORE_CHAINS = TOP_SCAN_CHAINS - 1;
  localparam int WEST = COLUMNS;
  localparam int EAST = COLUMNS + 1;

  // bytes 11 to 15 of a base-layer beat and the top bits of a predictor are ignored
  logic unused_port_bits;

  assign unused_port_bits = ^{base_data[127:88], pred_data[95:$bits(predictor_t)]};

  // resets
  // The core synchronizer stands at the middle of the spine. Each port side has a synchronizer of its own, whose
  // output falls with rst_n and gates that side's ready and valid outputs.
  logic core_reset_n;
  logic west_port_rst_n;
  logic east_port_rst_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_west_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (west_port_rst_n)
  );

  reset_sync u_east_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (east_port_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  // Three registers carry the core reset to each engine column and to each hub, and the last of them resets
  // that place's logic. An engine pin takes the second, since the engine registers its reset once more, so every
  // unit and engine enters and leaves reset in the same cycle.
  logic [COLUMNS+1:0] reset_reach;
  logic [COLUMNS+1:0] reset_local;
  logic [COLUMNS+1:0] unit_rst_n;
  logic [COLUMNS-1:0] column_rst_n;
  logic [ENGINES-1:0] engine_rst_n;

  always_ff @(posedge clk) begin
    reset_reach <= {(COLUMNS + 2){core_reset_n}};
    reset_local <= reset_reach;
    unit_rst_n <= reset_local;
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_rst_n[engine] <= reset_reach[engine % COLUMNS];
    end
  end

  assign column_rst_n = unit_rst_n[COLUMNS-1:0];

  // scan: core chain k passes engine chains 3k to 3k + 2, and the top segments are stitched in the layout
  logic [ENGINE_CHAINS-1:0] engine_scan_in;
  logic [ENGINE_CHAINS-1:0] engine_scan_out;

  for (genvar chain = 0; chain < ENGINE_CHAINS; chain++) begin : gen_engine_chain
    if (chain % ENGINE_CHAINS_PER_TOP_CHAIN == 0) begin : gen_first
      assign engine_scan_in[chain] = scan_in[chain / ENGINE_CHAINS_PER_TOP_CHAIN];
    end else begin : gen_next
      assign engine_scan_in[chain] = engine_scan_out[chain - 1];
    end
  end

  for (genvar chain = 0; chain < CORE_CHAINS; chain++) begin : gen_core_chain
    assign scan_out[chain] = engine_scan_out[ENGINE_CHAINS_PER_TOP_CHAIN * chain + ENGINE_CHAINS_PER_TOP_CHAIN - 1];
  end

  // the last chain holds the ring domain alone
  assign scan_out[CORE_CHAINS] = 1'b0;

  // register ring and the registers behind it
  logic            access_request;
  logic            access_write;
  logic [7:0]      access_address;
  logic [31:0]     access_write_data;
  logic            access_acknowledge;
  logic            access_error;
  logic [31:0]     access_read_data;
  logic [8:0][2:0] layer_entries;
  logic [6:0]      range_x_first;
  logic [6:0]      range_x_last;
  logic [5:0]      range_y_first;
  logic [5:0]      range_y_last;
  logic [1:0]      in_flight;
  logic            result_counted;

  ring_ctrl u_ring_ctrl (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  layer_table u_layer_table (
    .clk                (clk),
    .rst_n              (unit_rst_n[WEST]),
    .port_rst_n         (west_port_rst_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .layer_entries      (layer_entries),
    .range_x_first      (range_x_first),
    .range_x_last       (range_x_last),
    .range_y_first      (range_y_first),
    .range_y_last       (range_y_last),
    .in_flight          (in_flight),
    .result_counted     (result_counted)
  );

  // fill, base blocks and the engine fill bus
  logic                      base_row_valid;
  logic                      base_row_ready;
  logic                      base_row_slot;
  logic [87:0]               base_row_data;
  logic                      upsampled_valid;
  logic                      upsampled_take;
  logic                      upsampled_slot;
  logic [2:0]                upsampled_index;
  logic [255:0]              upsampled_data;
  logic [COLUMNS-1:0]        engine_fill_valid;
  logic [COLUMNS-1:0]        engine_fill_phase;
  logic [COLUMNS-1:0][1:0]   engine_fill_kind;
  logic [COLUMNS-1:0]        engine_fill_mb_slot;
  logic [COLUMNS-1:0]        engine_fill_window;
  logic [COLUMNS-1:0][5:0]   engine_fill_row;
  logic [COLUMNS-1:0][2:0]   engine_fill_strip;
  logic [COLUMNS-1:0][255:0] engine_fill_data;
  logic                      context_valid;
  logic                      context_slot;
  logic [15:0]               context_tag;
  logic [2:0]                context_base_strip;
  logic [1:0]                context_windows;
  logic                      context_base;
  logic [6:0]                context_x_first;
  logic [6:0]                context_x_last;
  logic [5:0]                context_y_first;
  logic [5:0]                context_y_last;
  logic                      go_valid;
  logic                      go_slot;
  logic                      west_release_valid;
  logic                      west_release_slot;

  fill_bcast u_fill_bcast (
    .clk                 (clk),
    .rst_n               (unit_rst_n[WEST]),
    .column_rst_n        (column_rst_n),
    .port_rst_n          (west_port_rst_n),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_kind           (fill_kind),
    .fill_window         (fill_window),
    .fill_row            (fill_row),
    .fill_strip          (fill_strip),
    .fill_go             (fill_go),
    .fill_data           (fill_data),
    .base_valid          (base_valid),
    .base_ready          (base_ready),
    .base_data           (base_data[87:0]),
    .base_row_valid      (base_row_valid),
    .base_row_ready      (base_row_ready),
    .base_row_slot       (base_row_slot),
    .base_row_data       (base_row_data),
    .upsampled_valid     (upsampled_valid),
    .upsampled_take      (upsampled_take),
    .upsampled_slot      (upsampled_slot),
    .upsampled_index     (upsampled_index),
    .upsampled_data      (upsampled_data),
    .layer_entries       (layer_entries),
    .range_x_first       (range_x_first),
    .range_x_last        (range_x_last),
    .range_y_first       (range_y_first),
    .range_y_last        (range_y_last),
    .in_flight           (in_flight),
    .result_counted      (result_counted),
    .engine_fill_valid   (engine_fill_valid),
    .engine_fill_phase   (engine_fill_phase),
    .engine_fill_kind    (engine_fill_kind),
    .engine_fill_mb_slot (engine_fill_mb_slot),
    .engine_fill_window  (engine_fill_window),
    .engine_fill_row     (engine_fill_row),
    .engine_fill_strip   (engine_fill_strip),
    .engine_fill_data    (engine_fill_data),
    .context_valid       (context_valid),
    .context_slot        (context_slot),
    .context_tag         (context_tag),
    .context_base_strip  (context_base_strip),
    .context_windows     (context_windows),
    .context_base        (context_base),
    .context_x_first     (context_x_first),
    .context_x_last      (context_x_last),
    .context_y_first     (context_y_first),
    .context_y_last      (context_y_last),
    .go_valid            (go_valid),
    .go_slot             (go_slot),
    .release_valid       (west_release_valid),
    .release_slot        (west_release_slot)
  );

  upsampler u_upsampler (
    .clk        (clk),
    .rst_n      (unit_rst_n[WEST]),
    .row_valid  (base_row_valid),
    .row_ready  (base_row_ready),
    .row_slot   (base_row_slot),
    .row_data   (base_row_data),
    .beat_valid (upsampled_valid),
    .beat_take  (upsampled_take),
    .beat_slot  (upsampled_slot),
    .beat_index (upsampled_index),
    .beat_data  (upsampled_data)
  );

  // batches, credits, predictors and releases
  logic [ENGINES-1:0]     hub_batch_target;
  batch_t                 hub_batch_data;
  logic                   hub_pred_valid;
  logic                   hub_pred_slot;
  predictor_t             hub_pred_data;
  logic                   hub_release_valid;
  logic                   hub_release_slot;
  logic [ENGINES-1:0]     credit_return;
  logic [ENGINES-1:0]     credit_east;
  logic [1:0]             released;
  logic [1:0][9:0]        grant_count;
  logic [1:0]             dispatch_done;
  logic [1:0]             pred_accepted;

  dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (unit_rst_n[EAST]),
    .port_rst_n         (east_port_rst_n),
    .context_valid      (context_valid),
    .context_slot       (context_slot),
    .context_odd        (context_tag[0]),
    .context_base_strip (context_base_strip),
    .context_windows    (context_windows),
    .context_base       (context_base),
    .context_x_first    (context_x_first),
    .context_x_last     (context_x_last),
    .context_y_first    (context_y_first),
    .context_y_last     (context_y_last),
    .go_valid           (go_valid),
    .go_slot            (go_slot),
    .batch_target       (hub_batch_target),
    .batch_data         (hub_batch_data),
    .pred_out_valid     (hub_pred_valid),
    .pred_out_slot      (hub_pred_slot),
    .pred_out_data      (hub_pred_data),
    .release_valid      (hub_release_valid),
    .release_slot       (hub_release_slot),
    .credit_return      (credit_east),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_data          (pred_data[$bits(predictor_t)-1:0]),
    .released           (released),
    .grant_count        (grant_count),
    .dispatch_done      (dispatch_done),
    .pred_accepted      (pred_accepted)
  );

  // spine stages
  // Batches, predictors and releases go west one column a cycle from the east hub, and credit returns come east
  // the same way. Each stage drives the engine pins of its column or takes its inputs from them, which holds it
  // beside that column in the layout. A release reaches the fill unit from column 0, so it is at every engine
  // before the fill unit can send the slot's next go marker.
  // a batch carries its engine as a one-hot mask, so each engine's valid pin comes straight from a register
  typedef struct packed {
    logic [ENGINES-1:0] target;
    batch_t             batch;
  } batch_stage_t;

  typedef struct packed {
    logic       pred_valid;
    logic       pred_slot;
    predictor_t pred;
    logic       release_valid;
    logic       release_slot;
  } broadcast_stage_t;

  batch_stage_t     batch_column [COLUMNS];
  broadcast_stage_t broadcast_column [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_spine
    batch_stage_t     batch_in;
    broadcast_stage_t broadcast_in;

    if (column == COLUMNS - 1) begin : gen_hub
      assign batch_in = '{target: hub_batch_target, batch: hub_batch_data};
      assign broadcast_in = '{pred_valid: hub_pred_valid, pred_slot: hub_pred_slot, pred: hub_pred_data,
                              release_valid: hub_release_valid, release_slot: hub_release_slot};
    end else begin : gen_next
      assign batch_in = batch_column[column + 1];
      assign broadcast_in = broadcast_column[column + 1];
    end

    always_ff @(posedge clk) begin
      batch_column[column] <= batch_in;
      broadcast_column[column] <= broadcast_in;
      if (!column_rst_n[column]) begin
        batch_column[column].target <= '0;
        broadcast_column[column].pred_valid <= 1'b0;
        broadcast_column[column].release_valid <= 1'b0;
      end
    end
  end

  assign west_release_valid = broadcast_column[0].release_valid;
  assign west_release_slot = broadcast_column[0].release_slot;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_credit
    localparam int FIRST = engine % COLUMNS;

    logic [COLUMNS-1:FIRST] stage;

    always_ff @(posedge clk) begin
      if (!column_rst_n[FIRST]) begin
        stage[FIRST] <= 1'b0;
      end else begin
        stage[FIRST] <= credit_return[engine];
      end
      for (int column = FIRST + 1; column < COLUMNS; column++) begin
        if (!column_rst_n[column]) begin
          stage[column] <= 1'b0;
        end else begin
          stage[column] <= stage[column - 1];
        end
      end
    end

    assign credit_east[engine] = stage[COLUMNS - 1];
  end

  // engine-side view of the spine
  logic [ENGINES-1:0] batch_valid;
  batch_t             batch_data [ENGINES];
  logic [ENGINES-1:0] engine_pred_valid;
  logic [ENGINES-1:0] engine_pred_slot;
  predictor_t         engine_pred_data [ENGINES];
  logic [ENGINES-1:0] engine_release_valid;
  logic [ENGINES-1:0] engine_release_slot;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      batch_valid[engine] = batch_column[engine % COLUMNS].target[engine];
      batch_data[engine] = batch_column[engine % COLUMNS].batch;
      engine_pred_valid[engine] = broadcast_column[engine % COLUMNS].pred_valid;
      engine_pred_slot[engine] = broadcast_column[engine % COLUMNS].pred_slot;
      engine_pred_data[engine] = broadcast_column[engine % COLUMNS].pred;
      engine_release_valid[engine] = broadcast_column[engine % COLUMNS].release_valid;
      engine_release_slot[engine] = broadcast_column[engine % COLUMNS].release_slot;
    end
  end

  // returns and results
  logic [ENGINES-1:0]        ret_valid;
  logic [ENGINES-1:0]        ret_slot;
  shape_best_t [ENGINES-1:0] ret_data;

  merge u_merge (
    .clk           (clk),
    .rst_n         (unit_rst_n[EAST]),
    .column_rst_n  (column_rst_n),
    .port_rst_n    (east_port_rst_n),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (ret_data),
    .context_valid (context_valid),
    .context_slot  (context_slot),
    .context_tag   (context_tag),
    .grant_count   (grant_count),
    .dispatch_done (dispatch_done),
    .pred_accepted (pred_accepted),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .released      (released)
  );

  // engines: u_engine0 to u_engine3 in the south row, u_engine4 to u_engine7 above them, column c is c mod 4
  me_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[0 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[0 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[0]),
    .fill_phase    (engine_fill_phase[0]),
    .fill_kind     (engine_fill_kind[0]),
    .fill_mb_slot  (engine_fill_mb_slot[0]),
    .fill_window   (engine_fill_window[0]),
    .fill_row      (engine_fill_row[0]),
    .fill_strip    (engine_fill_strip[0]),
    .fill_data     (engine_fill_data[0]),
    .batch_valid   (batch_valid[0]),
    .batch_data    (batch_data[0]),
    .credit_return (credit_return[0]),
    .pred_valid    (engine_pred_valid[0]),
    .pred_slot     (engine_pred_slot[0]),
    .pred_data     (engine_pred_data[0]),
    .release_valid (engine_release_valid[0]),
    .release_slot  (engine_release_slot[0]),
    .ret_valid     (ret_valid[0]),
    .ret_slot      (ret_slot[0]),
    .ret_data      (ret_data[0])
  );

  me_engine u_engine1 (
    .clk           (clk),
    .rst_n         (engine_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[1 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[1 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[1]),
    .fill_phase    (engine_fill_phase[1]),
    .fill_kind     (engine_fill_kind[1]),
    .fill_mb_slot  (engine_fill_mb_slot[1]),
    .fill_window   (engine_fill_window[1]),
    .fill_row      (engine_fill_row[1]),
    .fill_strip    (engine_fill_strip[1]),
    .fill_data     (engine_fill_data[1]),
    .batch_valid   (batch_valid[1]),
    .batch_data    (batch_data[1]),
    .credit_return (credit_return[1]),
    .pred_valid    (engine_pred_valid[1]),
    .pred_slot     (engine_pred_slot[1]),
    .pred_data     (engine_pred_data[1]),
    .release_valid (engine_release_valid[1]),
    .release_slot  (engine_release_slot[1]),
    .ret_valid     (ret_valid[1]),
    .ret_slot      (ret_slot[1]),
    .ret_data      (ret_data[1])
  );

  me_engine u_engine2 (
    .clk           (clk),
    .rst_n         (engine_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[2 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[2 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[2]),
    .fill_phase    (engine_fill_phase[2]),
    .fill_kind     (engine_fill_kind[2]),
    .fill_mb_slot  (engine_fill_mb_slot[2]),
    .fill_window   (engine_fill_window[2]),
    .fill_row      (engine_fill_row[2]),
    .fill_strip    (engine_fill_strip[2]),
    .fill_data     (engine_fill_data[2]),
    .batch_valid   (batch_valid[2]),
    .batch_data    (batch_data[2]),
    .credit_return (credit_return[2]),
    .pred_valid    (engine_pred_valid[2]),
    .pred_slot     (engine_pred_slot[2]),
    .pred_data     (engine_pred_data[2]),
    .release_valid (engine_release_valid[2]),
    .release_slot  (engine_release_slot[2]),
    .ret_valid     (ret_valid[2]),
    .ret_slot      (ret_slot[2]),
    .ret_data      (ret_data[2])
  );

  me_engine u_engine3 (
    .clk           (clk),
    .rst_n         (engine_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[3 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[3 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[3]),
    .fill_phase    (engine_fill_phase[3]),
    .fill_kind     (engine_fill_kind[3]),
    .fill_mb_slot  (engine_fill_mb_slot[3]),
    .fill_window   (engine_fill_window[3]),
    .fill_row      (engine_fill_row[3]),
    .fill_strip    (engine_fill_strip[3]),
    .fill_data     (engine_fill_data[3]),
    .batch_valid   (batch_valid[3]),
    .batch_data    (batch_data[3]),
    .credit_return (credit_return[3]),
    .pred_valid    (engine_pred_valid[3]),
    .pred_slot     (engine_pred_slot[3]),
    .pred_data     (engine_pred_data[3]),
    .release_valid (engine_release_valid[3]),
    .release_slot  (engine_release_slot[3]),
    .ret_valid     (ret_valid[3]),
    .ret_slot      (ret_slot[3]),
    .ret_data      (ret_data[3])
  );

  me_engine u_engine4 (
    .clk           (clk),
    .rst_n         (engine_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[4 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[4 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[0]),
    .fill_phase    (engine_fill_phase[0]),
    .fill_kind     (engine_fill_kind[0]),
    .fill_mb_slot  (engine_fill_mb_slot[0]),
    .fill_window   (engine_fill_window[0]),
    .fill_row      (engine_fill_row[0]),
    .fill_strip    (engine_fill_strip[0]),
    .fill_data     (engine_fill_data[0]),
    .batch_valid   (batch_valid[4]),
    .batch_data    (batch_data[4]),
    .credit_return (credit_return[4]),
    .pred_valid    (engine_pred_valid[4]),
    .pred_slot     (engine_pred_slot[4]),
    .pred_data     (engine_pred_data[4]),
    .release_valid (engine_release_valid[4]),
    .release_slot  (engine_release_slot[4]),
    .ret_valid     (ret_valid[4]),
    .ret_slot      (ret_slot[4]),
    .ret_data      (ret_data[4])
  );

  me_engine u_engine5 (
    .clk           (clk),
    .rst_n         (engine_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[5 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[5 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[1]),
    .fill_phase    (engine_fill_phase[1]),
    .fill_kind     (engine_fill_kind[1]),
    .fill_mb_slot  (engine_fill_mb_slot[1]),
    .fill_window   (engine_fill_window[1]),
    .fill_row      (engine_fill_row[1]),
    .fill_strip    (engine_fill_strip[1]),
    .fill_data     (engine_fill_data[1]),
    .batch_valid   (batch_valid[5]),
    .batch_data    (batch_data[5]),
    .credit_return (credit_return[5]),
    .pred_valid    (engine_pred_valid[5]),
    .pred_slot     (engine_pred_slot[5]),
    .pred_data     (engine_pred_data[5]),
    .release_valid (engine_release_valid[5]),
    .release_slot  (engine_release_slot[5]),
    .ret_valid     (ret_valid[5]),
    .ret_slot      (ret_slot[5]),
    .ret_data      (ret_data[5])
  );

  me_engine u_engine6 (
    .clk           (clk),
    .rst_n         (engine_rst_n[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[6 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[6 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[2]),
    .fill_phase    (engine_fill_phase[2]),
    .fill_kind     (engine_fill_kind[2]),
    .fill_mb_slot  (engine_fill_mb_slot[2]),
    .fill_window   (engine_fill_window[2]),
    .fill_row      (engine_fill_row[2]),
    .fill_strip    (engine_fill_strip[2]),
    .fill_data     (engine_fill_data[2]),
    .batch_valid   (batch_valid[6]),
    .batch_data    (batch_data[6]),
    .credit_return (credit_return[6]),
    .pred_valid    (engine_pred_valid[6]),
    .pred_slot     (engine_pred_slot[6]),
    .pred_data     (engine_pred_data[6]),
    .release_valid (engine_release_valid[6]),
    .release_slot  (engine_release_slot[6]),
    .ret_valid     (ret_valid[6]),
    .ret_slot      (ret_slot[6]),
    .ret_data      (ret_data[6])
  );

  me_engine u_engine7 (
    .clk           (clk),
    .rst_n         (engine_rst_n[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[7 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (engine_scan_out[7 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .fill_valid    (engine_fill_valid[3]),
    .fill_phase    (engine_fill_phase[3]),
    .fill_kind     (engine_fill_kind[3]),
    .fill_mb_slot  (engine_fill_mb_slot[3]),
    .fill_window   (engine_fill_window[3]),
    .fill_row      (engine_fill_row[3]),
    .fill_strip    (engine_fill_strip[3]),
    .fill_data     (engine_fill_data[3]),
    .batch_valid   (batch_valid[7]),
    .batch_data    (batch_data[7]),
    .credit_return (credit_return[7]),
    .pred_valid    (engine_pred_valid[7]),
    .pred_slot     (engine_pred_slot[7]),
    .pred_data     (engine_pred_data[7]),
    .release_valid (engine_release_valid[7]),
    .release_slot  (engine_release_slot[7]),
    .ret_valid     (ret_valid[7]),
    .ret_slot      (ret_slot[7]),
    .ret_data      (ret_data[7])
  );

endmodule
