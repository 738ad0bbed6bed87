module me_top
  import me_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_kind,
  input  logic         fill_window,
  input  logic [5:0]   fill_row,
  input  logic [2:0]   fill_strip,
  input  logic         fill_go,
  input  logic [255:0] fill_data,

  input  logic         base_valid,
  output logic         base_ready,
  input  logic [127:0] base_data,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [95:0]  pred_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [191:0] result_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  localparam int ENGINE_CHAINS = ENGINES * ENGINE_SCAN_CHAINS;
  localparam int ENGINE_CHAINS_PER_TOP_CHAIN = 3;

  // resets
  logic core_port_rst_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_port_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  // The engines register rst_n once more at their pins, so the top units take one stage more than the engine pins
  // and leave reset in the same cycle as the engines. Port handshakes use the synchronizer output, which falls at
  // once.
  logic       core_reset_spine;
  logic       unit_reset_middle;
  logic       unit_rst_n;
  logic [7:0] engine_rst_n;

  always_ff @(posedge clk) begin
    core_reset_spine <= core_port_rst_n;
    unit_reset_middle <= core_reset_spine;
    unit_rst_n <= unit_reset_middle;
    engine_rst_n <= {ENGINES{core_reset_spine}};
  end

  // scan: top chain k passes engine chains 3k to 3k + 2, and the top segments are stitched in the layout
  logic [ENGINE_CHAINS-1:0] engine_scan_in;
  logic [ENGINE_CHAINS-1:0] engine_scan_out;

  for (genvar chain = 0; chain < ENGINE_CHAINS; chain++) begin : gen_engine_chain
    if (chain % ENGINE_CHAINS_PER_TOP_CHAIN == 0) begin : gen_first
      assign engine_scan_in[chain] = scan_in[chain / ENGINE_CHAINS_PER_TOP_CHAIN];
    end else begin : gen_next
      assign engine_scan_in[chain] = engine_scan_out[chain - 1];
    end
  end

  for (genvar chain = 0; chain < TOP_SCAN_CHAINS - 1; chain++) begin : gen_top_chain
    localparam int LAST = ENGINE_CHAINS_PER_TOP_CHAIN * chain + ENGINE_CHAINS_PER_TOP_CHAIN - 1;
    assign scan_out[chain] = engine_scan_out[LAST < ENGINE_CHAINS ? LAST : ENGINE_CHAINS - 1];
  end

  // chain 27 holds the ring domain alone
  assign scan_out[TOP_SCAN_CHAINS - 1] = 1'b0;

  // register ring and the registers behind it
  logic           access_request;
  logic           access_write;
  logic [7:0]     access_address;
  logic [31:0]    access_write_data;
  logic           access_acknowledge;
  logic           access_error;
  logic [31:0]    access_read_data;
  logic [8:0][2:0] layer_entries;
  logic [6:0]     range_x_first;
  logic [6:0]     range_x_last;
  logic [5:0]     range_y_first;
  logic [5:0]     range_y_last;
  logic [1:0]     in_flight;
  logic           result_counted;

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
    .rst_n              (unit_rst_n),
    .port_rst_n         (core_port_rst_n),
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
  logic                base_row_valid;
  logic                base_row_ready;
  logic                base_row_slot;
  logic [87:0]         base_row_data;
  logic                upsampled_valid;
  logic                upsampled_take;
  logic                upsampled_slot;
  logic [2:0]          upsampled_index;
  logic [255:0]        upsampled_data;
  logic [3:0]          engine_fill_valid;
  logic [3:0]          engine_fill_phase;
  logic [3:0][1:0]     engine_fill_kind;
  logic [3:0]          engine_fill_mb_slot;
  logic [3:0]          engine_fill_window;
  logic [3:0][5:0]     engine_fill_row;
  logic [3:0][2:0]     engine_fill_strip;
  logic [3:0][255:0]   engine_fill_data;
  logic                context_valid;
  logic                context_slot;
  logic [15:0]         context_tag;
  logic [2:0]          context_base_strip;
  logic [1:0]          context_windows;
  logic                context_base;
  logic [6:0]          context_x_first;
  logic [6:0]          context_x_last;
  logic [5:0]          context_y_first;
  logic [5:0]          context_y_last;
  logic                go_valid;
  logic                go_slot;
  logic [1:0]          released;
  logic [1:0]          reading_done;

  fill_bcast u_fill_bcast (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .port_rst_n          (core_port_rst_n),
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
    .released            (released),
    .reading_done        (reading_done)
  );

  upsampler u_upsampler (
    .clk        (clk),
    .rst_n      (unit_rst_n),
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
  logic [7:0]          batch_valid;
  logic [7:0][26:0]    batch_data;
  logic [7:0]          credit_return;
  logic [3:0]          engine_pred_valid;
  logic [3:0]          engine_pred_slot;
  logic [3:0][55:0]    engine_pred_data;
  logic [3:0]          engine_release_valid;
  logic [3:0]          engine_release_slot;
  logic [1:0][9:0]     grant_count;
  logic [1:0]          dispatch_done;
  logic [1:0]          pred_accepted;

  dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (unit_rst_n),
    .port_rst_n           (core_port_rst_n),
    .context_valid        (context_valid),
    .context_slot         (context_slot),
    .context_odd          (context_tag[0]),
    .context_base_strip   (context_base_strip),
    .context_windows      (context_windows),
    .context_base         (context_base),
    .context_x_first      (context_x_first),
    .context_x_last       (context_x_last),
    .context_y_first      (context_y_first),
    .context_y_last       (context_y_last),
    .go_valid             (go_valid),
    .go_slot              (go_slot),
    .batch_valid          (batch_valid),
    .batch_data           (batch_data),
    .credit_return        (credit_return),
    .engine_pred_valid    (engine_pred_valid),
    .engine_pred_slot     (engine_pred_slot),
    .engine_pred_data     (engine_pred_data),
    .engine_release_valid (engine_release_valid),
    .engine_release_slot  (engine_release_slot),
    .pred_valid           (pred_valid),
    .pred_ready           (pred_ready),
    .pred_data            (pred_data[55:0]),
    .released             (released),
    .grant_count          (grant_count),
    .dispatch_done        (dispatch_done),
    .pred_accepted        (pred_accepted)
  );

  // returns and results
  logic [7:0]          ret_valid;
  logic [7:0]          ret_slot;
  logic [7:0][159:0]   ret_data;

  merge u_merge (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .port_rst_n    (core_port_rst_n),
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
    .released      (released),
    .reading_done  (reading_done)
  );

  // engines: u_engine0 to u_engine3 in the south row, u_engine4 to u_engine7 above them, column c is c mod 4
  me_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[9:0]),
    .scan_out      (engine_scan_out[9:0]),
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
    .scan_in       (engine_scan_in[19:10]),
    .scan_out      (engine_scan_out[19:10]),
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
    .scan_in       (engine_scan_in[29:20]),
    .scan_out      (engine_scan_out[29:20]),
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
    .scan_in       (engine_scan_in[39:30]),
    .scan_out      (engine_scan_out[39:30]),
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
    .scan_in       (engine_scan_in[49:40]),
    .scan_out      (engine_scan_out[49:40]),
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
    .pred_valid    (engine_pred_valid[0]),
    .pred_slot     (engine_pred_slot[0]),
    .pred_data     (engine_pred_data[0]),
    .release_valid (engine_release_valid[0]),
    .release_slot  (engine_release_slot[0]),
    .ret_valid     (ret_valid[4]),
    .ret_slot      (ret_slot[4]),
    .ret_data      (ret_data[4])
  );

  me_engine u_engine5 (
    .clk           (clk),
    .rst_n         (engine_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[59:50]),
    .scan_out      (engine_scan_out[59:50]),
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
    .pred_valid    (engine_pred_valid[1]),
    .pred_slot     (engine_pred_slot[1]),
    .pred_data     (engine_pred_data[1]),
    .release_valid (engine_release_valid[1]),
    .release_slot  (engine_release_slot[1]),
    .ret_valid     (ret_valid[5]),
    .ret_slot      (ret_slot[5]),
    .ret_data      (ret_data[5])
  );

  me_engine u_engine6 (
    .clk           (clk),
    .rst_n         (engine_rst_n[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[69:60]),
    .scan_out      (engine_scan_out[69:60]),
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
    .pred_valid    (engine_pred_valid[2]),
    .pred_slot     (engine_pred_slot[2]),
    .pred_data     (engine_pred_data[2]),
    .release_valid (engine_release_valid[2]),
    .release_slot  (engine_release_slot[2]),
    .ret_valid     (ret_valid[6]),
    .ret_slot      (ret_slot[6]),
    .ret_data      (ret_data[6])
  );

  me_engine u_engine7 (
    .clk           (clk),
    .rst_n         (engine_rst_n[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_in[79:70]),
    .scan_out      (engine_scan_out[79:70]),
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
    .pred_valid    (engine_pred_valid[3]),
    .pred_slot     (engine_pred_slot[3]),
    .pred_data     (engine_pred_data[3]),
    .release_valid (engine_release_valid[3]),
    .release_slot  (engine_release_slot[3]),
    .ret_valid     (ret_valid[7]),
    .ret_slot      (ret_slot[7]),
    .ret_data      (ret_data[7])
  );

endmodule
