module xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import me_pkg::*;

  localparam realtime CORE_HALF = 0.357;
  localparam realtime RING_HALF = 10.0;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int CORE_RESET_LONG = 90;
  localparam int RING_RESET_CYCLES = 3;
  localparam int EPISODE_LIMIT = 4000;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic fill_valid;
  logic fill_ready;
  logic [1:0] fill_kind;
  logic fill_window;
  logic [5:0] fill_row;
  logic [2:0] fill_strip;
  logic fill_go;
  logic [255:0] fill_data;
  logic base_valid;
  logic base_ready;
  logic [127:0] base_data;
  logic pred_valid;
  logic pred_ready;
  logic [95:0] pred_data;
  logic result_valid;
  logic result_ready;
  logic [191:0] result_data;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  me_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_window(fill_window),
    .fill_row(fill_row),
    .fill_strip(fill_strip),
    .fill_go(fill_go),
    .fill_data(fill_data),
    .base_valid(base_valid),
    .base_ready(base_ready),
    .base_data(base_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks
  initial begin
    forever #CORE_HALF clk = ~clk;
  end

  initial begin
    #3ns;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // findings
  int core_cycles;
  int ring_cycles;
  int core_reset_cycles;
  int ring_reset_cycles;
  int unknown_count;
  int reset_count;
  int stall_count;
  int results_seen;
  int responses_seen;
  int responses_expected;

  function automatic void unknown(string name, string value);
    if (unknown_count < REPORT_LIMIT)
      $error("xstate: %s is %s at %0t ps, core cycle %0d", name, value, $time, core_cycles);
    unknown_count++;
  endfunction

  function automatic void active_in_reset(string name);
    if (reset_count < REPORT_LIMIT)
      $error("xstate: %s is not 0 in reset at %0t ps, core cycle %0d", name, $time, core_cycles);
    reset_count++;
  endfunction

  function automatic void stalled(string what);
    $error("xstate: %s at %0t ps, core cycle %0d", what, $time, core_cycles);
    stall_count++;
  endfunction

  // core side outputs, mid-cycle
  always @(negedge clk) begin
    core_cycles++;
    if ($isunknown(fill_ready)) unknown("fill_ready", $sformatf("%b", fill_ready));
    if ($isunknown(base_ready)) unknown("base_ready", $sformatf("%b", base_ready));
    if ($isunknown(pred_ready)) unknown("pred_ready", $sformatf("%b", pred_ready));
    if ($isunknown(result_valid)) unknown("result_valid", $sformatf("%b", result_valid));
    if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    if (rst_n !== 1'b1) begin
      core_reset_cycles++;
      if (fill_ready !== 1'b0) active_in_reset("fill_ready");
      if (base_ready !== 1'b0) active_in_reset("base_ready");
      if (pred_ready !== 1'b0) active_in_reset("pred_ready");
      if (result_valid !== 1'b0) active_in_reset("result_valid");
    end
  end

  // ring side output, mid-cycle
  always @(negedge ring_clk) begin
    ring_cycles++;
    if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    if (ring_rst_n !== 1'b1) begin
      ring_reset_cycles++;
      if (ring_out_valid !== 1'b0) active_in_reset("ring_out_valid");
    end
  end

  // The port gates take the reset asynchronously, so the outputs must fall within the edge's own time step.
  always @(negedge rst_n) begin
    #1ps;
    if (fill_ready !== 1'b0) active_in_reset("fill_ready at the falling edge of rst_n");
    if (base_ready !== 1'b0) active_in_reset("base_ready at the falling edge of rst_n");
    if (pred_ready !== 1'b0) active_in_reset("pred_ready at the falling edge of rst_n");
    if (result_valid !== 1'b0) active_in_reset("result_valid at the falling edge of rst_n");
  end

  always @(negedge ring_rst_n) begin
    #1ps;
    if (ring_out_valid !== 1'b0) active_in_reset("ring_out_valid at the falling edge of ring_rst_n");
  end

  // fill port
  task automatic fill_beat(logic [1:0] kind, logic window, logic [5:0] row, logic [2:0] strip, logic go,
                           logic [255:0] data);
    int waited;

    fill_valid <= 1'b1;
    fill_kind <= kind;
    fill_window <= window;
    fill_row <= row;
    fill_strip <= strip;
    fill_go <= go;
    fill_data <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > EPISODE_LIMIT) begin
        stalled("fill beat never taken");
        break;
      end
    end while (fill_ready !== 1'b1);
    fill_valid <= 1'b0;
  endtask

  function automatic logic [255:0] pixels(int seed);
    logic [255:0] value;

    for (int byte_index = 0; byte_index < 32; byte_index++)
      value[8 * byte_index +: 8] = 8'((seed * 37 + byte_index * 11) % 251);
    return value;
  endfunction

  // Window column 0 of slot b lies in strip slot b, so a row-start macroblock with base slot 0 sends slots 0 to 3
  // ahead of its go beat and slot 4 after it.
  task automatic send_macroblock(int mb_x, int spatial, bit windows);
    logic [255:0] header;

    header = '0;
    header[7:0] = 8'(mb_x);
    header[17:16] = 2'(spatial);
    fill_beat(FILL_HEADER, 1'b0, 6'd0, 3'd0, 1'b0, header);
    for (int beat = 0; beat < 8; beat++)
      fill_beat(FILL_BLOCK, 1'b0, 6'(beat), 3'd0, !windows && beat == 7, pixels(beat));
    if (windows) begin
      for (int strip = 0; strip < STRIP_SLOTS; strip++)
        for (int window = 0; window < 2; window++)
          for (int row = 0; row < WINDOW_ROWS; row++)
            fill_beat(FILL_WINDOW, 1'(window), 6'(row), 3'(strip),
                      strip == STRIP_SLOTS - 2 && window == 1 && row == WINDOW_ROWS - 1,
                      pixels(1000 * strip + 100 * window + row));
    end
  endtask

  task automatic send_predictor(int lambda);
    int waited;

    pred_valid <= 1'b1;
    pred_data <= {40'd0, 8'(lambda), 48'd0};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > EPISODE_LIMIT) begin
        stalled("predictor never taken");
        break;
      end
    end while (pred_ready !== 1'b1);
    pred_valid <= 1'b0;
  endtask

  task automatic wait_results(int count);
    int target;
    int waited;

    target = results_seen + count;
    waited = 0;
    while (results_seen < target) begin
      @(posedge clk);
      waited++;
      if (waited > EPISODE_LIMIT) begin
        stalled("result never given");
        break;
      end
    end
  endtask

  always @(posedge clk)
    if (result_valid === 1'b1 && result_ready === 1'b1) results_seen++;

  // register ring
  task automatic ring_send(logic [1:0] kind, logic [3:0] node, logic [7:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {kind, 2'd0, node, address, data};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // waits until every request that expects an answer has one
  task automatic ring_wait_responses();
    int waited;

    waited = 0;
    while (responses_seen < responses_expected) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) begin
        stalled("ring response never given");
        responses_expected = responses_seen;
        break;
      end
    end
  endtask

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1 && ring_out_data[47:46] == RING_RESPONSE && ring_out_data[43:40] == RING_NODE)
      responses_seen++;

  // A small search range (x 0 to 11, y 0 to 1) keeps the first macroblock to four batches.
  task automatic core_episode();
    int waited;

    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        stalled("fill_ready never rose after reset");
        return;
      end
    end
    send_macroblock(0, 0, 1'b1);
    send_macroblock(1, 3, 1'b0);
    send_predictor(4);
    send_predictor(0);
    wait_results(2);
  endtask

  task automatic ring_episode();
    ring_send(RING_WRITE, RING_NODE, 8'h04, 32'h0100_0B00);
    responses_expected++;
    ring_wait_responses();
    ring_send(RING_READ, 4'd3, 8'h10, 32'h1234_5678);
    ring_send(RING_READ, RING_NODE, 8'h00, 32'd0);
    responses_expected++;
    ring_wait_responses();
  endtask

  task automatic hold_core_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // the ring takes packets again from the third rising edge after its reset
  task automatic hold_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fill_valid = 1'b0;
    fill_kind = '0;
    fill_window = 1'b0;
    fill_row = '0;
    fill_strip = '0;
    fill_go = 1'b0;
    fill_data = '0;
    base_valid = 1'b0;
    base_data = '0;
    pred_valid = 1'b0;
    pred_data = '0;
    result_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // both resets from time zero
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("xstate: both resets released at %0t ps", $time);
    ring_episode();
    core_episode();

    // core reset alone, with a macroblock in flight and a ring access arriving during it
    $display("xstate: core reset alone at %0t ps", $time);
    fork
      core_episode();
    join_none
    repeat (60) @(negedge clk);
    disable fork;
    fill_valid <= 1'b0;
    pred_valid <= 1'b0;
    fork
      hold_core_reset(CORE_RESET_LONG);
      begin
        ring_send(RING_READ, RING_NODE, 8'h20, 32'd0);
        responses_expected++;
      end
    join
    ring_wait_responses();
    ring_episode();
    core_episode();

    // ring reset alone, with a request open and the core searching
    $display("xstate: ring reset alone at %0t ps", $time);
    fork
      core_episode();
      begin
        ring_send(RING_READ, RING_NODE, 8'h00, 32'd0);
        hold_ring_reset();
      end
    join
    responses_expected = responses_seen;
    ring_episode();

    $display("xstate: %0d core cycles (%0d in reset) and %0d ring cycles (%0d in reset), %0d results, %0d ring responses",
             core_cycles, core_reset_cycles, ring_cycles, ring_reset_cycles, results_seen, responses_seen);
    $display("xstate: %0d unknown control outputs, %0d outputs active in reset, %0d stalls",
             unknown_count, reset_count, stall_count);
    if (unknown_count == 0 && reset_count == 0 && stall_count == 0)
      $display("XSTATE PASS");
    else
      $error("XSTATE FAIL");
    $finish;
  end

endmodule
