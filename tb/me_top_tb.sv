module me_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import me_pkg::*;
  import me_ref_pkg::*;

  // picture scenes and their planes
  localparam int SCENE_TEXTURE = 0;
  localparam int SCENE_FLAT = 1;
  localparam int SCENE_PERIODIC = 2;
  localparam int SCENE_EDGES = 3;
  localparam int PLANE_WINDOW0 = 0;
  localparam int PLANE_WINDOW1 = 1;
  localparam int PLANE_CURRENT = 2;
  localparam int PLANE_BASE = 3;

  // sources of a current block
  localparam int CURRENT_SCENE = 0;
  localparam int CURRENT_WINDOW = 1;
  localparam int CURRENT_BASE = 2;

  // what the ring should do with a packet that the bench sends
  localparam logic [1:0] EXPECT_PASS = 2'd0;
  localparam logic [1:0] EXPECT_RESPONSE = 2'd1;
  localparam logic [1:0] EXPECT_BUSY = 2'd2;
  localparam logic [1:0] EXPECT_DROP = 2'd3;
  localparam logic [1:0] RING_LOST = 2'd3;
  localparam int RING_IDS = 256;
  localparam int RING_TIMEOUT = 200;

  localparam int STALL_LIMIT = 20000;

  class scene_t;
    int kind;
    int seed;
    int motion_x;
    int motion_y;
    int flat_value;
    bit same_windows;
    int pattern [8];
  endclass

  class mb_plan;
    int mb_x;
    int mb_y;
    int spatial;
    int temporal;
    bit row_start;
    int base_slot;
    scene_t scene;
    int current_source;
    int match_window;
    int match_x;
    int match_y;
    int noise;
    logic [7:0] write_address [$];
    logic [31:0] write_data [$];
    logic [7:0] late_address [$];
    logic [31:0] late_data [$];
    logic [95:0] predictor;
  endclass

  typedef struct packed {
    logic [1:0]   kind;
    logic         window;
    logic [5:0]   row;
    logic [2:0]   strip;
    logic         go;
    logic [255:0] data;
  } fill_beat_t;

  typedef struct packed {
    logic [1:0]  expect_kind;
    logic [7:0]  id;
    logic [47:0] packet;
  } ring_send_t;

  // design ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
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

  me_model model = new();

  // run settings
  string test_name;
  int seed;
  real clock_period_ns;
  int max_cycles;
  int unsigned random_state;

  // agent settings
  int pred_turnaround;
  bit pred_early;
  int first_header_delay;
  int fill_stall_percent;
  int base_stall_percent;
  int pred_stall_percent;
  int result_stall_percent;
  int ring_gap_percent;
  bit shuffle_beats;
  bit junk_fields;
  bit hold_results_for_writes;
  bit hold_results;

  // core side state
  int cycle;
  int core_epoch;
  int release_cycle;
  int first_fill_edge;
  int first_pred_edge;
  int progress_cycle;
  int base_beats_in_block;
  int pred_transfers;
  bit config_writing;
  int writes_in_flight;
  int violations;
  bit failed;
  bit passed;
  bit reset_held_off;
  logic core_running;
  mb_plan fill_queue [$];
  mb_plan pred_queue [$];
  mb_plan base_queue [$];
  mb_plan accepted [$];
  int pred_cycles [$];
  int header_cycles [$];
  int result_cycles [$];
  real result_times [$];
  int result_candidates [$];
  bit offer_open;
  logic [191:0] offer_data;

  // ring side state
  int ring_tick;
  bit ring_lock;
  int ring_next_id;
  ring_send_t ring_send_queue [$];
  int ring_due_tick [$];
  logic [47:0] ring_due_packet [$];
  logic [47:0] ring_due_mask [$];
  int ring_due_id [$];
  bit ring_open [RING_IDS];
  logic [7:0] ring_open_address [RING_IDS];
  int ring_open_tick [RING_IDS];
  bit ring_done [RING_IDS];
  logic [1:0] ring_status [RING_IDS];
  logic [31:0] ring_data [RING_IDS];

  // end of run

  // $finish lets the current time step run on, so the verdict is printed last, from the final block
  function automatic void fail(string message);
    if (!failed)
      $display("error at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    failed = 1;
    $finish;
  endfunction

  // a port rule broken without harm to the results lets the run go on, so that its figures are printed
  function automatic void violation(string message);
    if (violations == 0)
      $display("error at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    violations++;
  endfunction

  task automatic pass();
    if (violations > 0) begin
      fail($sformatf("%0d port rule violations, the first one above", violations));
      return;
    end
    if (failed)
      return;
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d results checked, %0d cycles", test_name, result_cycles.size(), cycle);
    passed = 1;
    $finish;
  endtask

  final begin
    if (passed && !failed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // random numbers, independent of the simulator's own generator

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random_word();
    return value;
  endfunction

  // picture content

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic int unsigned hash(int key, int a, int b);
    return mix(mix(mix(32'(key)) ^ 32'(a)) ^ 32'(b));
  endfunction

  function automatic int clip(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  function automatic int lattice(int key, int gx, int gy);
    return 16 + int'(hash(key, gx, gy) % 224);
  endfunction

  // smooth texture on an 8-pixel lattice with fine noise
  function automatic int texture(int key, int x, int y);
    int gx;
    int gy;
    int fx;
    int fy;
    int top;
    int bottom;
    gx = x >>> 3;
    gy = y >>> 3;
    fx = x & 7;
    fy = y & 7;
    top = lattice(key, gx, gy) * (8 - fx) + lattice(key, gx + 1, gy) * fx;
    bottom = lattice(key, gx, gy + 1) * (8 - fx) + lattice(key, gx + 1, gy + 1) * fx;
    return clip(((top * (8 - fy) + bottom * fy) >>> 6) + int'(hash(key + 7, x, y) & 15) - 8);
  endfunction

  function automatic pixel_t scene_pixel(scene_t scene, int plane, int x, int y);
    if (scene.kind == SCENE_FLAT)
      return 8'(scene.flat_value);
    if (scene.kind == SCENE_PERIODIC)
      return 8'(scene.pattern[(x & 3) + 4 * (y & 1)]);
    // black and white base pixels drive the half-sample filter past both clip limits
    if (scene.kind == SCENE_EDGES && plane == PLANE_BASE)
      return hash(scene.seed, x, y) % 2 == 1 ? 8'd255 : 8'd0;
    case (plane)
      PLANE_WINDOW0:
        return 8'(texture(scene.seed, x, y));
      PLANE_WINDOW1:
        return scene.same_windows ? 8'(texture(scene.seed, x, y)) : 8'(texture(scene.seed, x + 5, y + 1));
      PLANE_CURRENT:
        return 8'(clip(texture(scene.seed, x + scene.motion_x, y + scene.motion_y) + int'(hash(scene.seed + 3, x, y) % 7) - 3));
      default:
        return 8'(texture(scene.seed, 2 * x + scene.motion_x, 2 * y + scene.motion_y));
    endcase
  endfunction

  function automatic scene_t new_scene(int kind);
    scene_t scene;
    scene = new();
    scene.kind = kind;
    scene.seed = int'(random_word() & 32'hFFFF);
    scene.motion_x = random_range(-6, 6);
    scene.motion_y = random_range(-2, 2);
    scene.flat_value = random_range(20, 230);
    scene.same_windows = 0;
    foreach (scene.pattern[i])
      scene.pattern[i] = random_range(0, 255);
    return scene;
  endfunction

  // macroblock plans

  function automatic logic [95:0] make_predictor(scene_t scene, int lambda_low, int lambda_high);
    logic [95:0] value;
    value = 96'(random_bits());
    value[7:0] = 8'(scene.motion_x + random_range(-3, 3));
    value[15:8] = 8'(scene.motion_y + random_range(-2, 2));
    value[23:16] = 8'(scene.motion_x - 5 + random_range(-3, 3));
    value[31:24] = 8'(scene.motion_y - 1 + random_range(-2, 2));
    value[39:32] = 8'(random_range(-2, 2));
    value[47:40] = 8'(random_range(-2, 2));
    value[55:48] = 8'(random_range(lambda_low, lambda_high));
    return value;
  endfunction

  function automatic mb_plan new_mb(int mb_x, int mb_y, scene_t scene);
    mb_plan mb;
    mb = new();
    mb.mb_x = mb_x;
    mb.mb_y = mb_y;
    mb.spatial = 0;
    mb.temporal = 0;
    mb.row_start = 0;
    mb.base_slot = 0;
    mb.scene = scene;
    mb.current_source = CURRENT_SCENE;
    mb.match_window = 0;
    mb.match_x = 0;
    mb.match_y = 0;
    mb.noise = 0;
    mb.predictor = make_predictor(scene, 0, 16);
    return mb;
  endfunction

  // a row starts on an even column and slides the window one strip every second macroblock
  function automatic void plan_row(ref mb_plan row [$], input int mb_y, input int first_x, input int count,
                                   input scene_t scene);
    mb_plan mb;
    row.delete();
    for (int i = 0; i < count; i++) begin
      mb = new_mb(first_x + i, mb_y, scene);
      mb.row_start = i == 0;
      mb.base_slot = (i / 2) % STRIP_SLOTS;
      row.push_back(mb);
    end
  endfunction

  function automatic void add_write(mb_plan mb, logic [7:0] address, logic [31:0] data);
    mb.write_address.push_back(address);
    mb.write_data.push_back(data);
  endfunction

  // a write sent once the macroblock's header has transferred, so it must leave that macroblock alone
  function automatic void add_late_write(mb_plan mb, logic [7:0] address, logic [31:0] data);
    mb.late_address.push_back(address);
    mb.late_data.push_back(data);
  endfunction

  function automatic void add_layers(mb_plan mb, logic [2:0] entries [LAYER_ENTRIES]);
    for (int i = 0; i < LAYER_ENTRIES; i++)
      add_write(mb, ADDR_LAYER + 8'(i), {29'(random_bits()), entries[i]});
  endfunction

  function automatic void submit(mb_plan mb);
    fill_queue.push_back(mb);
    pred_queue.push_back(mb);
  endfunction

  function automatic void submit_row(ref mb_plan row [$]);
    foreach (row[i])
      submit(row[i]);
  endfunction

  // fill content

  function automatic int window_origin_x(mb_plan mb);
    return 32 * (mb.mb_x / 2) - 48;
  endfunction

  function automatic void base_region(mb_plan mb, output pixel_t region [BASE_SIZE][BASE_SIZE]);
    for (int r = 0; r < BASE_SIZE; r++)
      for (int c = 0; c < BASE_SIZE; c++)
        region[r][c] = scene_pixel(mb.scene, PLANE_BASE, 8 * mb.mb_x - 1 + c, 8 * mb.mb_y - 1 + r);
  endfunction

  function automatic void current_block(mb_plan mb, output pixel_t block [BLOCK_SIZE][BLOCK_SIZE]);
    pixel_t region [BASE_SIZE][BASE_SIZE];
    if (mb.current_source == CURRENT_BASE) begin
      base_region(mb, region);
      model.upsample(region, block);
    end else begin
      for (int r = 0; r < BLOCK_SIZE; r++)
        for (int c = 0; c < BLOCK_SIZE; c++)
          if (mb.current_source == CURRENT_WINDOW)
            block[r][c] = scene_pixel(mb.scene, mb.match_window, window_origin_x(mb) + mb.match_x + c,
                                      16 * mb.mb_y - 16 + mb.match_y + r);
          else
            block[r][c] = scene_pixel(mb.scene, PLANE_CURRENT, 16 * mb.mb_x + c, 16 * mb.mb_y + r);
    end
    if (mb.noise > 0)
      for (int r = 0; r < BLOCK_SIZE; r++)
        for (int c = 0; c < BLOCK_SIZE; c++)
          block[r][c] = 8'(clip(int'(block[r][c]) + random_range(-mb.noise, mb.noise)));
  endfunction

  // strip k of the window of the macroblock's pair
  function automatic fill_beat_t window_beat(mb_plan mb, int window, int strip, int row);
    fill_beat_t beat;
    beat = '0;
    beat.kind = FILL_WINDOW;
    beat.window = 1'(window);
    beat.row = 6'(row);
    beat.strip = 3'((mb.base_slot + strip) % STRIP_SLOTS);
    for (int j = 0; j < STRIP_COLUMNS; j++)
      beat.data[8 * j +: 8] = scene_pixel(mb.scene, window, window_origin_x(mb) + STRIP_COLUMNS * strip + j,
                                          16 * mb.mb_y - 16 + row);
    return beat;
  endfunction

  function automatic void build_beats(mb_plan mb, ref fill_beat_t beats [$]);
    fill_beat_t beat;
    fill_beat_t ahead [$];
    fill_beat_t behind [$];
    pixel_t block [BLOCK_SIZE][BLOCK_SIZE];
    int other;

    beats.delete();
    beat = '0;
    beat.kind = FILL_HEADER;
    beat.data = random_bits();
    beat.data[7:0] = 8'(mb.mb_x);
    beat.data[15:8] = 8'(mb.mb_y);
    beat.data[17:16] = 2'(mb.spatial);
    beat.data[19:18] = 2'(mb.temporal);
    beat.data[22:20] = 3'(mb.base_slot);
    beat.go = junk_fields ? random_word() % 2 == 1 : 1'b0;
    beats.push_back(beat);

    current_block(mb, block);
    for (int k = 0; k < 8; k++) begin
      beat = '0;
      beat.kind = FILL_BLOCK;
      beat.row = 6'(k);
      for (int half = 0; half < 2; half++)
        for (int c = 0; c < BLOCK_SIZE; c++)
          beat.data[8 * (16 * half + c) +: 8] = block[2 * k + half][c];
      ahead.push_back(beat);
    end

    if (mb.row_start)
      for (int strip = 0; strip < 4; strip++)
        for (int w = 0; w < 2; w++)
          for (int r = 0; r < WINDOW_ROWS; r++)
            ahead.push_back(window_beat(mb, w, strip, r));
    if (mb.row_start || mb.mb_x % 2 == 1)
      for (int w = 0; w < 2; w++)
        for (int r = 0; r < WINDOW_ROWS; r++)
          behind.push_back(window_beat(mb, w, 4, r));

    if (shuffle_beats)
      for (int i = ahead.size() - 1; i > 0; i--) begin
        other = random_range(0, i);
        beat = ahead[i];
        ahead[i] = ahead[other];
        ahead[other] = beat;
      end
    ahead[ahead.size() - 1].go = 1'b1;

    foreach (ahead[i])
      beats.push_back(ahead[i]);
    foreach (behind[i])
      beats.push_back(behind[i]);
  endfunction

  // model bookkeeping

  function automatic void check_model();
    if (model.error != "")
      fail({"stimulus error: ", model.error});
  endfunction

  function automatic void print_result(string label, logic [191:0] value);
    logic [34:0] field;
    $display("  %s tag %04h", label, value[15:0]);
    for (int k = 0; k < SHAPES; k++) begin
      field = value[16 + 35 * k +: 35];
      $display("    shape %0d: ref %0d x %0d y %0d cost %0d", k, field[34:33], $signed(field[32:25]),
               $signed(field[24:17]), field[16:0]);
    end
    if (value[191])
      $display("    bit 191 is set");
  endfunction

  function automatic void fill_accepted(mb_plan mb, fill_beat_t beat);
    model.fill_beat(beat.kind, beat.window, beat.row, beat.strip, beat.go, beat.data);
    check_model();
    progress_cycle = cycle;
    if (beat.kind == FILL_HEADER) begin
      accepted.push_back(mb);
      header_cycles.push_back(cycle);
      if (model.needs_base(model.headers - 1))
        base_queue.push_back(mb);
      if (first_fill_edge < 0)
        first_fill_edge = cycle - release_cycle + 1;
    end
  endfunction

  // register ring

  function automatic logic [47:0] ring_packet(logic [1:0] kind, logic [1:0] status, logic [3:0] node,
                                              logic [7:0] address, logic [31:0] data);
    return {kind, status, node, address, data};
  endfunction

  function automatic int ring_request(logic [1:0] kind, logic [7:0] address, logic [31:0] data,
                                      logic [1:0] expect_kind);
    ring_send_t item;
    int id;
    id = ring_next_id;
    ring_next_id = (ring_next_id + 1) % RING_IDS;
    ring_done[id] = 0;
    ring_open[id] = 0;
    item.packet = ring_packet(kind, RING_OK, RING_NODE, address, data);
    item.expect_kind = expect_kind;
    item.id = 8'(id);
    ring_send_queue.push_back(item);
    return id;
  endfunction

  function automatic void ring_pass(logic [47:0] packet, logic [1:0] expect_kind);
    ring_send_t item;
    item.packet = packet;
    item.expect_kind = expect_kind;
    item.id = 8'd0;
    ring_send_queue.push_back(item);
  endfunction

  function automatic void ring_complete(int id, logic [47:0] packet);
    ring_done[id] = 1;
    ring_open[id] = 0;
    ring_status[id] = packet[45:44];
    ring_data[id] = packet[31:0];
  endfunction

  task automatic ring_acquire();
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1;
  endtask

  task automatic ring_wait(int id);
    while (!ring_done[id])
      @(posedge ring_clk);
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    int id;
    ring_acquire();
    id = ring_request(kind, address, data, EXPECT_RESPONSE);
    ring_wait(id);
    status = ring_status[id];
    read_data = ring_data[id];
    ring_lock = 0;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] unused;
    logic [31:0] expected;
    logic [1:0] expected_status;
    expected_status = model.register_read(address, expected);
    if (address == ADDR_ID || address == ADDR_STATUS)
      expected_status = RING_ERROR;
    ring_access(RING_WRITE, address, data, status, unused);
    if (status != expected_status)
      fail($sformatf("write of %08h to register %02h: status %0d, expected %0d", data, address, status,
                     expected_status));
    if (status == RING_OK)
      void'(model.register_write(address, data));
  endtask

  task automatic register_check(logic [7:0] address);
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] expected_status;
    ring_access(RING_READ, address, 32'h0, status, data);
    expected_status = model.register_read(address, expected);
    if (status != expected_status || (status == RING_OK && data != expected))
      fail($sformatf("read of register %02h: status %0d data %08h, expected status %0d data %08h", address, status,
                     data, expected_status, expected));
  endtask

  task automatic register_expect_error(logic [1:0] kind, logic [7:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(kind, address, data, status, read_data);
    if (status != RING_ERROR)
      fail($sformatf("%s of register %02h: status %0d, expected the error status", kind == RING_READ ? "read" : "write",
                     address, status));
  endtask

  // clocks

  initial begin
    clock_period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    clk = 1'b0;
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  // ring_clk has its own phase, so its edges drift against clk
  initial begin
    ring_clk = 1'b0;
    #7.3;
    forever #10.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // in test_mode the block ignores rst_n, and so does the bench
  assign core_running = rst_n || reset_held_off;

  always @(posedge ring_clk)
    ring_tick <= ring_tick + 1;

  always @(posedge clk) begin
    if (cycle > max_cycles)
      fail($sformatf("watchdog: more than %0d cycles", max_cycles));
    if (!core_running && cycle > 2 && (fill_ready || base_ready || pred_ready || result_valid))
      fail("a ready or valid output is 1 in core reset");
  end

  // readiness rules of the interface, judged between edges where every transfer so far is counted
  always @(negedge clk) begin
    if (core_running && cycle > 2) begin
      if (base_ready && !model.base_waiting())
        fail("base_ready is 1 while no admitted macroblock waits for its base-layer block");
      if (pred_ready && model.predictors >= model.results + 2)
        fail("pred_ready is 1 while the predictor's register still holds an earlier one");
      if (fill_ready && fill_valid && fill_kind == FILL_HEADER && model.in_flight() >= 2)
        violation("fill_ready takes a header while two macroblocks are in flight");
      if (result_valid && model.result_blocker() != "")
        fail({"result_valid is 1 while ", model.result_blocker()});
    end
  end

  // core reset

  always @(negedge rst_n) if (!reset_held_off) begin
    core_epoch++;
    model.reset();
    fill_queue.delete();
    pred_queue.delete();
    base_queue.delete();
    accepted.delete();
    pred_cycles.delete();
    header_cycles.delete();
    offer_open = 0;
    base_beats_in_block = 0;
    #0.02;
    if (cycle > 2 && (fill_ready || base_ready || pred_ready || result_valid))
      fail("a ready or valid output is still 1 after rst_n fell");
  end

  always @(posedge rst_n) if (!reset_held_off) begin
    int epoch;
    epoch = core_epoch;
    release_cycle = cycle;
    first_fill_edge = -1;
    first_pred_edge = -1;
    for (int k = 1; k <= 3; k++) begin
      @(posedge clk);
      if (core_epoch != epoch)
        break;
      if (fill_ready || base_ready || pred_ready || result_valid)
        fail($sformatf("a ready or valid output is 1 before the third rising edge after rst_n rose (edge %0d)", k));
    end
  end

  // the bench asserts rst_n between clock edges, and lets the reset handler drop its queues before new stimulus
  task automatic core_reset_now();
    rst_n = 1'b0;
    #(clock_period_ns * 0.05);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(clock_period_ns * 0.3);
    core_reset_now();
  endtask

  task automatic core_reset_release(int hold_cycles);
    repeat (hold_cycles)
      @(posedge clk);
    #(clock_period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  // fetch unit

  // non-blocking assignments in an initial block act as blocking ones in Verilator, so the senders sample at the
  // rising edge and drive a tenth of a period later
  task automatic next_cycle();
    @(posedge clk);
    #(clock_period_ns * 0.1);
  endtask

  task automatic fill_send(input mb_plan mb, input fill_beat_t beat, input int epoch, output bit sent);
    bit transfer;
    sent = 0;
    fill_valid = 1'b1;
    fill_kind = beat.kind;
    fill_window = beat.window;
    fill_row = beat.row;
    fill_strip = beat.strip;
    fill_go = beat.go;
    fill_data = beat.data;
    forever begin
      @(posedge clk);
      transfer = core_epoch == epoch && core_running && fill_ready;
      if (transfer)
        fill_accepted(mb, beat);
      #(clock_period_ns * 0.1);
      if (transfer || core_epoch != epoch) begin
        fill_valid = 1'b0;
        sent = transfer;
        return;
      end
    end
  endtask

  task automatic fill_idle();
    fill_valid = 1'b0;
    if (junk_fields) begin
      fill_kind = 2'(random_word());
      fill_go = 1'(random_word());
      fill_data = random_bits();
    end
  endtask

  task automatic apply_config_writes(mb_plan mb, bit late);
    int count;
    config_writing = 1;
    count = late ? mb.late_address.size() : mb.write_address.size();
    for (int i = 0; i < count; i++) begin
      if (model.in_flight() > 0)
        writes_in_flight++;
      if (late)
        register_write(mb.late_address[i], mb.late_data[i]);
      else
        register_write(mb.write_address[i], mb.write_data[i]);
    end
    config_writing = 0;
  endtask

  initial begin : fetch_unit
    mb_plan mb;
    fill_beat_t beats [$];
    int epoch;
    bit sent;
    fill_valid = 1'b0;
    fill_kind = '0;
    fill_window = 1'b0;
    fill_row = '0;
    fill_strip = '0;
    fill_go = 1'b0;
    fill_data = '0;
    next_cycle();
    forever begin
      while (!(rst_n && fill_queue.size() > 0))
        next_cycle();
      epoch = core_epoch;
      if (first_header_delay > 0) begin
        repeat (first_header_delay)
          next_cycle();
        first_header_delay = 0;
      end
      mb = fill_queue.pop_front();
      // a write completes before the next header, so the macroblocks before it keep their copy
      if (mb.write_address.size() > 0) begin
        apply_config_writes(mb, 0);
        next_cycle();
        if (core_epoch != epoch)
          continue;
      end
      build_beats(mb, beats);
      foreach (beats[i]) begin
        while (fill_stall_percent > 0 && random_percent(fill_stall_percent)) begin
          fill_idle();
          next_cycle();
        end
        if (core_epoch != epoch)
          break;
        fill_send(mb, beats[i], epoch, sent);
        if (!sent)
          break;
        if (i == 0 && mb.late_address.size() > 0) begin
          apply_config_writes(mb, 1);
          next_cycle();
        end
      end
    end
  end

  // base-layer block sender

  task automatic base_send(input logic [127:0] data, input int epoch, output bit sent);
    bit transfer;
    sent = 0;
    base_valid = 1'b1;
    base_data = data;
    forever begin
      @(posedge clk);
      transfer = core_epoch == epoch && core_running && base_ready;
      if (transfer) begin
        model.base_beat(data);
        check_model();
        progress_cycle = cycle;
      end
      #(clock_period_ns * 0.1);
      if (transfer || core_epoch != epoch) begin
        base_valid = 1'b0;
        sent = transfer;
        return;
      end
    end
  endtask

  initial begin : base_sender
    mb_plan mb;
    pixel_t region [BASE_SIZE][BASE_SIZE];
    logic [127:0] data;
    int epoch;
    bit sent;
    base_valid = 1'b0;
    base_data = '0;
    next_cycle();
    forever begin
      while (!(rst_n && base_queue.size() > 0))
        next_cycle();
      epoch = core_epoch;
      mb = base_queue.pop_front();
      base_region(mb, region);
      base_beats_in_block = 0;
      for (int r = 0; r < BASE_SIZE; r++) begin
        while (base_stall_percent > 0 && random_percent(base_stall_percent)) begin
          base_valid = 1'b0;
          if (junk_fields)
            base_data = 128'(random_bits());
          next_cycle();
        end
        if (core_epoch != epoch)
          break;
        data = 128'(random_bits());
        for (int c = 0; c < BASE_SIZE; c++)
          data[8 * c +: 8] = region[r][c];
        base_send(data, epoch, sent);
        if (!sent)
          break;
        base_beats_in_block = r + 1;
      end
    end
  end

  // mode decision: each predictor follows the previous result by pred_turnaround cycles

  task automatic pred_send(input logic [95:0] data, input int epoch, output bit sent);
    bit transfer;
    sent = 0;
    pred_valid = 1'b1;
    pred_data = data;
    forever begin
      @(posedge clk);
      transfer = core_epoch == epoch && core_running && pred_ready;
      if (transfer) begin
        pred_cycles.push_back(cycle);
        model.predictor(data);
        progress_cycle = cycle;
        pred_transfers++;
        if (first_pred_edge < 0)
          first_pred_edge = cycle - release_cycle + 1;
      end
      #(clock_period_ns * 0.1);
      if (transfer || core_epoch != epoch) begin
        pred_valid = 1'b0;
        sent = transfer;
        return;
      end
    end
  endtask

  initial begin : mode_decision
    mb_plan mb;
    int epoch;
    int number;
    bit sent;
    pred_valid = 1'b0;
    pred_data = '0;
    next_cycle();
    forever begin
      while (!(rst_n && pred_queue.size() > 0))
        next_cycle();
      epoch = core_epoch;
      number = model.predictors;
      // the previous result transferred at an edge whose cycle count is recorded, so the predictor transfers
      // pred_turnaround edges after it at the earliest
      if (!pred_early && number > 0) begin
        while (core_epoch == epoch && model.results < number)
          next_cycle();
        while (core_epoch == epoch && cycle < result_cycles[result_cycles.size() - 1] + pred_turnaround)
          next_cycle();
      end
      while (core_epoch == epoch && pred_stall_percent > 0 && random_percent(pred_stall_percent)) begin
        if (junk_fields)
          pred_data = 96'(random_bits());
        next_cycle();
      end
      if (core_epoch != epoch)
        continue;
      mb = pred_queue.pop_front();
      pred_send(mb.predictor, epoch, sent);
    end
  end

  // result sink

  task automatic check_result();
    string blocker;
    logic [191:0] expected;
    int number;
    number = model.results;
    blocker = model.result_blocker();
    if (blocker != "")
      fail({"result transferred while ", blocker});
    expected = model.expected_result(number);
    if (result_data !== expected) begin
      $display("result %0d after reset (macroblock %0d,%0d) does not match the model:", number,
               accepted[number].mb_x, accepted[number].mb_y);
      print_result("got     ", result_data);
      print_result("expected", expected);
      fail("result mismatch");
    end
    result_candidates.push_back(model.valid_candidates(number));
    result_cycles.push_back(cycle);
    result_times.push_back($realtime);
    model.result_taken();
    progress_cycle = cycle;
  endtask

  always @(posedge clk) begin
    string blocker;
    int number;
    if (core_running && cycle > 2) begin
      if (result_valid) begin
        if (!offer_open) begin
          number = model.results;
          blocker = model.result_blocker();
          if (blocker != "")
            fail({"result offered while ", blocker});
          if (pred_cycles[number] >= cycle)
            fail("result offered before its predictor was accepted");
          offer_open = 1;
          offer_data = result_data;
        end else if (result_data != offer_data) begin
          fail("result_data changed while the result waited for result_ready");
        end
        if (result_ready) begin
          check_result();
          offer_open = 0;
        end
      end else if (offer_open) begin
        fail("result_valid fell before the result was transferred");
      end
    end
    if (hold_results || (hold_results_for_writes && config_writing))
      result_ready <= 1'b0;
    else if (result_stall_percent > 0)
      result_ready <= !random_percent(result_stall_percent);
    else
      result_ready <= 1'b1;
  end

  // ring master: drives ring_in and checks every packet on ring_out

  always @(negedge ring_rst_n) if (!reset_held_off) begin
    for (int id = 0; id < RING_IDS; id++)
      if (ring_open[id]) begin
        ring_open[id] = 0;
        ring_done[id] = 1;
        ring_status[id] = RING_LOST;
      end
    ring_send_queue.delete();
    ring_due_tick.delete();
    ring_due_packet.delete();
    ring_due_mask.delete();
    ring_due_id.delete();
    #0.5;
    if (ring_tick > 2 && ring_out_valid)
      fail("ring_out_valid is 1 after ring_rst_n fell");
  end

  function automatic void ring_monitor();
    bit matched;
    bit found;
    matched = 0;
    if (ring_due_tick.size() > 0 && ring_due_tick[0] <= ring_tick) begin
      if (!ring_out_valid || ((ring_out_data ^ ring_due_packet[0]) & ring_due_mask[0]) != '0)
        fail($sformatf("ring_out: expected packet %012h (mask %012h), got valid %0d packet %012h", ring_due_packet[0],
                       ring_due_mask[0], ring_out_valid, ring_out_data));
      if (ring_due_id[0] >= 0)
        ring_complete(ring_due_id[0], ring_out_data);
      void'(ring_due_tick.pop_front());
      void'(ring_due_packet.pop_front());
      void'(ring_due_mask.pop_front());
      void'(ring_due_id.pop_front());
      matched = 1;
    end
    if (!matched && ring_out_valid) begin
      found = 0;
      if (ring_out_data[47:46] == RING_RESPONSE && ring_out_data[43:40] == RING_NODE)
        for (int id = 0; id < RING_IDS; id++)
          if (!found && ring_open[id] && ring_open_address[id] == ring_out_data[39:32]) begin
            ring_complete(id, ring_out_data);
            found = 1;
          end
      if (!found)
        fail($sformatf("unexpected packet %012h on ring_out", ring_out_data));
    end
    for (int id = 0; id < RING_IDS; id++)
      if (ring_open[id] && ring_tick - ring_open_tick[id] > RING_TIMEOUT)
        fail($sformatf("no response to the ring request for register %02h", ring_open_address[id]));
  endfunction

  function automatic void ring_drive();
    ring_send_t item;
    if (ring_send_queue.size() > 0 && !(ring_gap_percent > 0 && random_percent(ring_gap_percent))) begin
      item = ring_send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= item.packet;
      case (item.expect_kind)
        EXPECT_PASS: begin
          ring_due_tick.push_back(ring_tick + 2);
          ring_due_packet.push_back(item.packet);
          ring_due_mask.push_back('1);
          ring_due_id.push_back(-1);
        end
        EXPECT_BUSY: begin
          ring_due_tick.push_back(ring_tick + 2);
          ring_due_packet.push_back(ring_packet(RING_RESPONSE, RING_BUSY, RING_NODE, item.packet[39:32], 32'h0));
          ring_due_mask.push_back({16'hFFFF, 32'h0});
          ring_due_id.push_back(int'(item.id));
        end
        EXPECT_RESPONSE: begin
          ring_open[item.id] = 1;
          ring_open_address[item.id] = item.packet[39:32];
          ring_open_tick[item.id] = ring_tick;
        end
        default: ;
      endcase
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= junk_fields ? 48'(random_bits()) : 48'h0;
    end
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n && !reset_held_off) begin
      if (ring_out_valid && ring_tick > 2)
        fail("ring_out_valid is 1 in ring reset");
    end else if (ring_tick > 2) begin
      ring_monitor();
    end
    ring_drive();
  end

  // progress

  task automatic wait_results(int count);
    while (model.results < count) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT)
        fail($sformatf("no transfer for %0d cycles with %0d of %0d results: %s", STALL_LIMIT, model.results, count,
                       model.result_blocker()));
    end
  endtask

  task automatic wait_ring_ticks(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // tests

  task automatic test_workload();
    scene_t scene;
    mb_plan row [$];
    int row_length;
    int first;
    int last;
    int candidates;
    int row_change;
    real rate;
    row_length = 8;
    void'($value$plusargs("row_mbs=%d", row_length));
    pred_turnaround = 8;
    scene = new_scene(SCENE_TEXTURE);
    plan_row(row, 0, 0, row_length, scene);
    // 56 batches a macroblock: seven columns of batches, four rows, both windows
    add_write(row[0], ADDR_SEARCH_RANGE, encode_range(0, 83, 14, 17));
    foreach (row[i]) begin
      row[i].temporal = i % 3;
      row[i].predictor = make_predictor(scene, 2, 24);
    end
    submit_row(row);
    plan_row(row, 1, 0, 4, scene);
    foreach (row[i]) begin
      row[i].temporal = i % 3;
      row[i].predictor = make_predictor(scene, 2, 24);
    end
    submit_row(row);
    wait_results(row_length + 4);

    // the first two results fill the pipeline
    first = 2;
    last = row_length - 1;
    candidates = 0;
    for (int i = first + 1; i <= last; i++)
      candidates += result_candidates[i];
    rate = 32.0 * candidates / real'(result_cycles[last] - result_cycles[first]);
    row_change = result_cycles[last + 1] - result_cycles[last] - 32 * result_candidates[last + 1] / (8 * CANDIDATE_COLUMNS);
    $display("workload: %0d batches a macroblock, results %0d to %0d in row 0 took %0d cycles", model.valid_candidates(0)
             / CANDIDATE_COLUMNS, first, last, result_cycles[last] - result_cycles[first]);
    $display("FIGURE scores_per_32_cycles %0.2f", rate);
    $display("FIGURE row_change_cycles %0d", row_change);
    $display("FIGURE measure_from_ns %0.1f", result_times[first]);
    $display("FIGURE measure_to_ns %0.1f", result_times[last]);

    // a slot whose block loads late leaves its engine idle, which only shows in the rate
    if (rate < 0.99 * real'(ENGINES * CANDIDATE_COLUMNS))
      fail($sformatf("workload: %0.2f scores per 32 cycles, below the %0d of the specification", rate,
                     ENGINES * CANDIDATE_COLUMNS));
  endtask

  task automatic test_reset_core();
    scene_t scene;
    mb_plan row [$];
    logic [2:0] entries [LAYER_ENTRIES];
    int target;
    int id;
    logic [31:0] range;
    range = encode_range(8, 31, 15, 16);
    entries = '{3'h3, 3'h3, 3'h3, 3'h7, 3'h7, 3'h7, 3'h5, 3'h6, 3'h4};
    scene = new_scene(SCENE_TEXTURE);

    for (int phase = 0; phase < 4; phase++) begin
      // every restart is a row start, and its first macroblock uses the reset configuration
      plan_row(row, phase, 0, 6, scene);
      row[0].spatial = 3;
      add_write(row[1], ADDR_SEARCH_RANGE, range);
      add_layers(row[1], entries);
      foreach (row[i])
        if (i > 0) begin
          row[i].spatial = i % 3;
          row[i].temporal = (i / 3) % 3;
        end
      if (phase == 0) begin
        submit_row(row);
      end else begin
        submit_row(row);
        core_reset_release(10);
        wait_results(1);
        $display("reset %0d: first header at edge %0d, first predictor at edge %0d after rst_n rose", phase,
                 first_fill_edge, first_pred_edge);
      end
      if (phase == 3)
        break;

      if (phase == 0) begin
        wait_results(3);
        repeat (random_range(10, 80))
          @(posedge clk);
        while (model.in_flight() == 0 && model.results < 6)
          @(posedge clk);
        $display("reset 1 in mid-traffic: %0d macroblocks in flight, %0d results", model.in_flight(), model.results);
        if (model.in_flight() == 0)
          fail("no macroblock in flight at the reset");
        core_reset_assert();
        wait_ring_ticks(4);
        register_expect_error(RING_READ, ADDR_SEARCH_RANGE, 32'h0);
        register_expect_error(RING_WRITE, ADDR_SEARCH_RANGE, range);
        register_expect_error(RING_READ, ADDR_ID, 32'h0);
      end else if (phase == 1) begin
        target = model.results + 2;
        while (!(model.results >= target && base_beats_in_block == 5 && base_valid))
          @(posedge clk);
        $display("reset 2 inside a base-layer block: %0d beats of it sent", base_beats_in_block);
        #(clock_period_ns * 0.3);
        core_reset_now();
      end else begin
        target = pred_transfers + 3;
        while (pred_transfers < target)
          @(posedge clk);
        $display("reset 3 right after a predictor transfer: %0d macroblocks in flight", model.in_flight());
        #(clock_period_ns * 0.3);
        core_reset_now();
      end
    end
    wait_results(6);

    // pulses of both resets in test_mode, released one clk edge before test_mode falls
    plan_row(row, 4, 0, 6, scene);
    submit_row(row);
    wait_results(8);
    while (model.in_flight() == 0)
      @(posedge clk);
    test_mode = 1'b1;
    reset_held_off = 1;
    ring_acquire();
    @(negedge ring_clk);
    id = ring_request(RING_READ, ADDR_SEARCH_RANGE, 32'h0, EXPECT_RESPONSE);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #5.0;
    $display("test_mode: resets pulsed with %0d macroblocks in flight and a ring read open", model.in_flight());
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #25.0;
    @(posedge clk);
    #(clock_period_ns * 0.4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(clock_period_ns * 0.3);
    test_mode = 1'b0;
    reset_held_off = 0;
    ring_wait(id);
    if (ring_status[id] != RING_OK || ring_data[id] != model.search_range)
      fail($sformatf("ring read across the reset pulses in test_mode: status %0d data %08h", ring_status[id],
                     ring_data[id]));
    ring_lock = 0;
    register_check(ADDR_SEARCH_RANGE);
    register_check(ADDR_LAYER + 8'd7);
    wait_results(12);
    register_check(ADDR_STATUS);

    // An idle block keeps fill_ready and pred_ready, one behind each port-side synchronizer, at 1 across a core
    // reset pulse in test_mode and in the cycles after test_mode falls. base_ready waits for a header.
    while (model.in_flight() != 0 || fill_queue.size() != 0 || base_queue.size() != 0 || pred_queue.size() != 0)
      @(posedge clk);
    repeat (16)
      @(posedge clk);
    @(negedge clk);
    if (!(fill_ready && pred_ready))
      fail($sformatf("the idle block is not ready before the test_mode pulse (fill %0b pred %0b)", fill_ready,
                     pred_ready));
    test_mode = 1'b1;
    reset_held_off = 1;
    @(posedge clk);
    #(clock_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    #(clock_period_ns * 0.4);
    rst_n = 1'b1;
    @(posedge clk);
    #(clock_period_ns * 0.1);
    test_mode = 1'b0;
    reset_held_off = 0;
    repeat (4) begin
      @(negedge clk);
      if (!(fill_ready && pred_ready))
        fail($sformatf("a port of the idle block closed after a core reset pulse in test_mode (fill %0b pred %0b)",
                       fill_ready, pred_ready));
    end
  endtask

  task automatic test_reset_ring();
    scene_t scene;
    mb_plan row [$];
    int results_before;
    int id;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] range;
    range = encode_range(0, 35, 15, 17);
    scene = new_scene(SCENE_TEXTURE);
    plan_row(row, 0, 0, 10, scene);
    add_write(row[0], ADDR_SEARCH_RANGE, range);
    submit_row(row);
    wait_results(2);

    // a read that the ring takes just before its reset gets no response
    ring_acquire();
    @(negedge ring_clk);
    id = ring_request(RING_READ, ADDR_SEARCH_RANGE, 32'h0, EXPECT_RESPONSE);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b0;
    results_before = model.results;

    // packets in reset are dropped
    wait_ring_ticks(3);
    if (ring_status[id] != RING_LOST)
      fail("the request before the ring reset was answered");
    ring_pass(ring_packet(RING_READ, RING_OK, 4'd3, 8'h10, 32'h1234), EXPECT_DROP);
    void'(ring_request(RING_READ, ADDR_ID, 32'h0, EXPECT_DROP));
    void'(ring_request(RING_WRITE, ADDR_SEARCH_RANGE, 32'h0, EXPECT_DROP));
    wait_ring_ticks(25);
    if (model.results <= results_before)
      fail("the core gave no result during the ring reset");
    $display("ring reset: %0d results during it", model.results - results_before);

    // release between edges, then an access in the first cycle after the third edge
    #7.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    id = ring_request(RING_READ, ADDR_SEARCH_RANGE, 32'h0, EXPECT_RESPONSE);
    ring_wait(id);
    if (ring_status[id] != RING_OK || ring_data[id] != range)
      fail($sformatf("first access after the ring reset: status %0d data %08h", ring_status[id], ring_data[id]));
    ring_lock = 0;
    register_check(ADDR_LAYER + 8'd4);
    register_write(ADDR_LAYER + 8'd4, 32'h3);
    wait_results(10);
  endtask

  task automatic test_ring();
    scene_t scene;
    mb_plan row [$];
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] value;
    int id [4];
    int results_seen;
    logic [7:0] bad [12];
    bad = '{8'h01, 8'h02, 8'h05, 8'h08, 8'h0C, 8'h0F, 8'h19, 8'h1C, 8'h21, 8'h24, 8'h80, 8'hFF};

    // reset values
    register_check(ADDR_ID);
    ring_access(RING_READ, ADDR_ID, 32'h0, status, data);
    if (data[15:8] != 8'(CANDIDATE_COLUMNS))
      fail($sformatf("ID gives %0d candidate columns", data[15:8]));
    register_check(ADDR_SEARCH_RANGE);
    for (int i = 0; i < LAYER_ENTRIES; i++)
      register_check(ADDR_LAYER + 8'(i));
    register_check(ADDR_STATUS);

    // writable fields
    register_write(ADDR_SEARCH_RANGE, 32'hFFFF_FFFF);
    register_check(ADDR_SEARCH_RANGE);
    register_write(ADDR_SEARCH_RANGE, random_word());
    register_check(ADDR_SEARCH_RANGE);
    for (int i = 0; i < LAYER_ENTRIES; i++) begin
      register_write(ADDR_LAYER + 8'(i), random_word());
      register_check(ADDR_LAYER + 8'(i));
    end

    // errors
    foreach (bad[i])
      register_expect_error(RING_READ, bad[i], 32'h0);
    register_write(ADDR_ID, 32'h0);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_check(ADDR_ID);
    register_check(ADDR_STATUS);

    // packets for other nodes pass one ring cycle later, and a response waits for an empty cycle
    ring_acquire();
    id[0] = ring_request(RING_READ, ADDR_ID, 32'h0, EXPECT_RESPONSE);
    ring_pass(ring_packet(RING_READ, RING_OK, 4'd3, 8'h04, random_word()), EXPECT_PASS);
    ring_pass(ring_packet(RING_WRITE, RING_OK, 4'd7, 8'h10, random_word()), EXPECT_PASS);
    ring_pass(ring_packet(RING_RESPONSE, RING_OK, RING_NODE, 8'h04, random_word()), EXPECT_PASS);
    ring_pass(ring_packet(RING_RESPONSE, RING_ERROR, 4'd2, 8'h20, random_word()), EXPECT_PASS);
    ring_pass(ring_packet(2'd3, 2'd3, RING_NODE, 8'h00, random_word()), EXPECT_PASS);
    ring_pass(ring_packet(RING_WRITE, RING_BUSY, 4'd15, 8'hFF, random_word()), EXPECT_PASS);
    for (int i = 0; i < 6; i++)
      ring_pass(ring_packet(2'(random_range(0, 3)), 2'(random_word()), 4'(random_range(6, 15)), 8'(random_word()),
                            random_word()), EXPECT_PASS);
    ring_wait(id[0]);
    if (ring_status[id[0]] != RING_OK || ring_data[id[0]] != ID_VALUE)
      fail($sformatf("ID read among passing packets: status %0d data %08h", ring_status[id[0]], ring_data[id[0]]));
    wait_ring_ticks(4);

    // a request while one is open is answered busy at once and not performed
    value = model.search_range;
    id[0] = ring_request(RING_READ, ADDR_SEARCH_RANGE, 32'h0, EXPECT_RESPONSE);
    id[1] = ring_request(RING_WRITE, ADDR_SEARCH_RANGE, ~value, EXPECT_BUSY);
    id[2] = ring_request(RING_READ, ADDR_ID, 32'h0, EXPECT_BUSY);
    ring_pass(ring_packet(RING_READ, RING_OK, 4'd1, 8'h00, 32'h0), EXPECT_PASS);
    id[3] = ring_request(RING_WRITE, ADDR_LAYER, 32'h0, EXPECT_BUSY);
    ring_wait(id[0]);
    ring_wait(id[1]);
    ring_wait(id[2]);
    ring_wait(id[3]);
    if (ring_status[id[0]] != RING_OK || ring_data[id[0]] != value)
      fail($sformatf("read before the busy requests: status %0d data %08h", ring_status[id[0]], ring_data[id[0]]));
    ring_lock = 0;
    register_check(ADDR_SEARCH_RANGE);
    register_check(ADDR_LAYER);
    $display("ring: registers, errors, passing packets and busy answers checked");

    // status during and after traffic
    scene = new_scene(SCENE_TEXTURE);
    plan_row(row, 0, 0, 6, scene);
    add_write(row[0], ADDR_SEARCH_RANGE, encode_range(12, 47, 15, 17));
    add_write(row[0], ADDR_LAYER, 32'h3);
    submit_row(row);
    wait_results(2);
    results_seen = model.results;
    ring_access(RING_READ, ADDR_STATUS, 32'h0, status, data);
    if (status != RING_OK || int'(data[15:0]) < results_seen || int'(data[15:0]) > model.results || data[17:16] > 2 ||
        data[31:18] != 0)
      fail($sformatf("STATUS during traffic: status %0d data %08h, results %0d to %0d", status, data, results_seen,
                     model.results));

    // STATUS is sampled once, when the core takes the request, so a result transferring before the ring takes
    // the answer must not show in it
    hold_results = 1;
    while (!result_valid)
      @(posedge clk);
    results_seen = model.results;
    ring_acquire();
    @(negedge ring_clk);
    id[0] = ring_request(RING_READ, ADDR_STATUS, 32'h0, EXPECT_RESPONSE);
    repeat (3)
      @(posedge ring_clk);
    #20.0;
    hold_results = 0;
    ring_wait(id[0]);
    ring_lock = 0;
    if (model.results == results_seen)
      fail("no result transferred while the STATUS read was open");
    if (ring_status[id[0]] != RING_OK || int'(ring_data[id[0]][15:0]) != results_seen)
      fail($sformatf("STATUS read across a result transfer: status %0d data %08h, expected %0d results",
                     ring_status[id[0]], ring_data[id[0]], results_seen));

    wait_results(6);
    repeat (20)
      @(posedge clk);
    register_check(ADDR_STATUS);

    // core registers answer with the error status in core reset, and return to their reset values
    core_reset_assert();
    wait_ring_ticks(4);
    register_expect_error(RING_READ, ADDR_SEARCH_RANGE, 32'h0);
    register_expect_error(RING_WRITE, ADDR_LAYER + 8'd3, 32'h5);
    register_expect_error(RING_READ, ADDR_STATUS, 32'h0);
    core_reset_release(4);
    wait_ring_ticks(6);
    register_check(ADDR_SEARCH_RANGE);
    register_check(ADDR_LAYER + 8'd3);
    register_check(ADDR_STATUS);
    register_check(ADDR_ID);
  endtask

  task automatic test_backpressure();
    scene_t scene;
    mb_plan row [$];
    logic [2:0] entries [LAYER_ENTRIES];
    fill_stall_percent = 30;
    base_stall_percent = 40;
    pred_stall_percent = 30;
    result_stall_percent = 50;
    ring_gap_percent = 30;
    shuffle_beats = 1;
    junk_fields = 1;
    pred_turnaround = 3;
    entries = '{3'h3, 3'h1, 3'h2, 3'h7, 3'h5, 3'h6, 3'h7, 3'h4, 3'h3};
    for (int r = 0; r < 2; r++) begin
      scene = new_scene(SCENE_TEXTURE);
      plan_row(row, r, 2 * r, 5, scene);
      if (r == 0) begin
        add_write(row[0], ADDR_SEARCH_RANGE, encode_range(24, 59, 14, 16));
        add_layers(row[0], entries);
      end
      foreach (row[i]) begin
        row[i].spatial = random_range(0, 2);
        row[i].temporal = random_range(0, 2);
        row[i].predictor = make_predictor(scene, 0, 40);
      end
      submit_row(row);
    end
    wait_results(10);
  endtask

  task automatic test_edge();
    scene_t scene;
    mb_plan row [$];
    int cases [13][5];
    int k;
    logic [2:0] entries [LAYER_ENTRIES];
    // x_first, x_last, y_first, y_last, a masked position that matches the current block
    cases = '{'{0, 112, 31, 32, 116}, '{100, 112, 0, 1, 113}, '{4, 37, 16, 17, 38}, '{112, 112, 32, 32, 115},
              '{40, 101, 5, 6, 103}, '{8, 8, 0, 0, 9}, '{52, 83, 20, 20, 84}, '{100, 112, 31, 32, 118},
              '{0, 120, 16, 16, 0}, '{60, 50, 16, 17, 0}, '{0, 16, 10, 33, 0}, '{20, 20, 3, 2, 0},
              '{124, 127, 16, 16, 0}};
    entries = '{3'h3, 3'h2, 3'h1, 3'h7, 3'h3, 3'h3, 3'h3, 3'h3, 3'h3};
    k = 0;
    for (int r = 0; r < 2; r++) begin
      scene = new_scene(SCENE_TEXTURE);
      plan_row(row, r, 0, r == 0 ? 9 : 5, scene);
      // the first macroblock searches with the reset configuration
      if (r == 0) begin
        row[0].current_source = CURRENT_WINDOW;
        row[0].match_window = 1;
        row[0].match_x = 117;
        row[0].match_y = 20;
        submit(row.pop_front());
        add_layers(row[0], entries);
      end
      foreach (row[i]) begin
        add_write(row[i], ADDR_SEARCH_RANGE, encode_range(cases[k][0], cases[k][1], cases[k][2], cases[k][3]));
        row[i].temporal = i % 3;
        row[i].spatial = k >= 8 && k % 2 == 0 ? 1 : 0;
        row[i].current_source = CURRENT_WINDOW;
        row[i].match_window = i % 3 == 1 ? 1 : 0;
        row[i].match_x = cases[k][4];
        row[i].match_y = cases[k][2];
        row[i].predictor = make_predictor(scene, 0, 3);
        k = (k + 1) % 13;
      end
      submit_row(row);
    end
    wait_results(14);
    $display("edge: a masked position would have won %0d of 14 macroblocks", model.masked_would_win);
    if (model.masked_would_win < 4)
      fail("too few macroblocks where the mask decides");
  endtask

  task automatic test_base();
    scene_t scene;
    mb_plan row [$];
    logic [2:0] entries [LAYER_ENTRIES];
    int layers [12][3];
    int late_base_mbs;
    // spatial, temporal, current block source
    layers = '{'{1, 0, CURRENT_BASE}, '{1, 1, CURRENT_SCENE}, '{1, 2, CURRENT_SCENE}, '{2, 0, CURRENT_BASE},
               '{3, 0, CURRENT_SCENE}, '{1, 0, CURRENT_SCENE}, '{0, 1, CURRENT_SCENE}, '{2, 1, CURRENT_BASE},
               '{0, 3, CURRENT_SCENE}, '{1, 3, CURRENT_SCENE}, '{2, 2, CURRENT_SCENE}, '{0, 0, CURRENT_SCENE}};
    // by spatial and temporal layer: windows, base bit on layer 0, window 0, base only, all three, none,
    // window 1 and base, window 0 and base, window 1
    entries = '{3'h3, 3'h4, 3'h1, 3'h4, 3'h7, 3'h0, 3'h6, 3'h5, 3'h2};
    late_base_mbs = 96;
    void'($value$plusargs("late_base_mbs=%d", late_base_mbs));
    for (int r = 0; r < 2; r++) begin
      scene = new_scene(SCENE_TEXTURE);
      plan_row(row, r, 4, 6, scene);
      if (r == 0) begin
        add_write(row[0], ADDR_SEARCH_RANGE, encode_range(20, 43, 15, 17));
        add_layers(row[0], entries);
      end
      foreach (row[i]) begin
        row[i].spatial = layers[6 * r + i][0];
        row[i].temporal = layers[6 * r + i][1];
        row[i].current_source = layers[6 * r + i][2];
        row[i].noise = row[i].current_source == CURRENT_BASE ? 2 : 0;
        row[i].predictor = make_predictor(scene, 0, 12);
      end
      // a range without positions leaves the base candidate alone
      if (r == 1) begin
        add_write(row[4], ADDR_SEARCH_RANGE, encode_range(40, 30, 15, 17));
        add_write(row[5], ADDR_SEARCH_RANGE, encode_range(20, 43, 15, 17));
        row[4].spatial = 1;
        row[4].temporal = 1;
      end
      submit_row(row);
    end

    // Three base-only macroblocks then one without candidates, so the round robin moves the base token to every
    // engine in both macroblock slots. The base candidate is the only one, and its cost is the SAD.
    scene = new_scene(SCENE_EDGES);
    plan_row(row, 2, 0, 32, scene);
    foreach (row[i]) begin
      row[i].spatial = 1;
      row[i].temporal = i % 4 == 3 ? 2 : 0;
      row[i].current_source = CURRENT_BASE;
      row[i].noise = 4 + 4 * (i % 4);
      row[i].predictor = make_predictor(scene, 0, 12);
    end
    submit_row(row);
    wait_results(44);

    // A base token waits in its engine for the load of its slot, so its SADs are read a fixed two cycles after
    // they are stored. Here every engine holds a batch of the macroblock ahead at its cost stage until that
    // predictor arrives, late and at a random edge, so the token behind it reads SADs held for any number of cycles.
    scene = new_scene(SCENE_EDGES);
    plan_row(row, 3, 0, late_base_mbs, scene);
    add_write(row[0], ADDR_SEARCH_RANGE, encode_range(0, 35, 15, 17));
    foreach (row[i]) begin
      // 9 or 18 batches, so that each engine gets one or more and the round robin moves by 2 or 3
      row[i].spatial = random_percent(50) ? 1 : 2;
      row[i].temporal = 1;
      row[i].current_source = CURRENT_BASE;
      row[i].noise = 2 + 2 * (i % 3);
      row[i].predictor = make_predictor(scene, 0, 12);
    end
    pred_turnaround = 200;
    pred_stall_percent = 60;
    submit_row(row);
    wait_results(44 + late_base_mbs);
  endtask

  task automatic test_ties();
    scene_t scene;
    mb_plan row [$];
    logic [2:0] entries [LAYER_ENTRIES];
    int kinds [3];
    logic [95:0] predictor;
    kinds = '{SCENE_FLAT, SCENE_PERIODIC, SCENE_TEXTURE};
    entries = '{3'h3, 3'h3, 3'h3, 3'h7, 3'h6, 3'h4, 3'h5, 3'h7, 3'h3};
    junk_fields = 1;
    for (int r = 0; r < 3; r++) begin
      scene = new_scene(kinds[r]);
      scene.same_windows = 1;
      plan_row(row, r, 0, 5, scene);
      if (r == 0) begin
        add_write(row[0], ADDR_SEARCH_RANGE, encode_range(28, 63, 14, 18));
        add_layers(row[0], entries);
      end
      foreach (row[i]) begin
        row[i].spatial = random_range(0, 2);
        row[i].temporal = random_range(0, 2);
        predictor = 96'(random_bits());
        predictor[7:0] = 8'(random_range(-24, 16));
        predictor[15:8] = 8'(random_range(-3, 3));
        if (random_percent(50))
          predictor[31:16] = predictor[15:0];
        else begin
          predictor[23:16] = 8'(random_range(-24, 16));
          predictor[31:24] = 8'(random_range(-3, 3));
        end
        predictor[47:32] = random_percent(50) ? 16'h0 : {8'(random_range(-2, 2)), 8'(random_range(-2, 2))};
        predictor[55:48] = 8'(random_range(0, 3) == 0 ? 0 : 1 << random_range(0, 3));
        row[i].predictor = predictor;
        if (kinds[r] == SCENE_TEXTURE) begin
          row[i].current_source = CURRENT_WINDOW;
          row[i].match_window = random_range(0, 1);
          row[i].match_x = 4 * random_range(7, 12);
          row[i].match_y = random_range(14, 18);
        end
      end
      submit_row(row);
    end
    wait_results(15);
    $display("ties: %0d shape decisions met an equal cost, %0d of them across references", model.ties_decided,
             model.ties_across_references);
    if (model.ties_decided == 0 || model.ties_across_references == 0)
      fail("no tie between references");
  endtask

  task automatic test_early_pred();
    scene_t scene;
    mb_plan row [$];
    int early;
    int before_header;
    pred_early = 1;
    first_header_delay = 150;
    for (int r = 0; r < 3; r++) begin
      scene = new_scene(SCENE_TEXTURE);
      plan_row(row, r, 0, 3, scene);
      if (r == 0)
        add_write(row[0], ADDR_SEARCH_RANGE, encode_range(16, 39, 14, 17));
      foreach (row[i])
        row[i].predictor = make_predictor(scene, (i % 2) * 40, (i % 2) * 40 + 4);
      submit_row(row);
    end
    wait_results(9);
    early = 0;
    before_header = 0;
    for (int n = 1; n < 9; n++)
      if (pred_cycles[n] < result_cycles[n - 1])
        early++;
    for (int n = 0; n < 9; n++)
      if (pred_cycles[n] < header_cycles[n])
        before_header++;
    $display("early_pred: %0d predictors before the previous result, %0d before their own header", early,
             before_header);
    if (early == 0 || before_header == 0)
      fail("no predictor arrived early");
  endtask

  task automatic test_cfg_write();
    scene_t scene;
    mb_plan row [$];
    int x_first;
    int y_first;
    logic [31:0] range;
    hold_results_for_writes = 1;
    for (int r = 0; r < 2; r++) begin
      scene = new_scene(SCENE_TEXTURE);
      plan_row(row, r, 0, 5, scene);
      foreach (row[i]) begin
        x_first = 4 * random_range(0, 24);
        y_first = random_range(0, 30);
        range = encode_range(x_first, x_first + random_range(0, 30), y_first, y_first + random_range(0, 2));
        // bits outside the fields are written too, and must read and act as 0
        if (i % 2 == 0) begin
          add_write(row[i], ADDR_SEARCH_RANGE, range | (random_word() & ~SEARCH_RANGE_BITS));
          repeat (2)
            add_write(row[i], ADDR_LAYER + 8'(random_range(0, LAYER_ENTRIES - 1)), random_word());
        end else begin
          add_late_write(row[i], ADDR_SEARCH_RANGE, range | (random_word() & ~SEARCH_RANGE_BITS));
          repeat (2)
            add_late_write(row[i], ADDR_LAYER + 8'(random_range(0, LAYER_ENTRIES - 1)), random_word());
        end
        row[i].spatial = random_range(0, 2);
        row[i].temporal = random_range(0, 2);
        row[i].predictor = make_predictor(scene, 0, 20);
      end
      submit_row(row);
    end

    // the fourth header transfers while two macroblocks search, and the write that follows it must not reach it
    scene = new_scene(SCENE_TEXTURE);
    plan_row(row, 2, 0, 4, scene);
    add_write(row[0], ADDR_SEARCH_RANGE, encode_range(0, 95, 14, 17));
    add_write(row[0], ADDR_LAYER, 32'h3);
    add_late_write(row[3], ADDR_SEARCH_RANGE, encode_range(0, 11, 16, 16));
    add_late_write(row[3], ADDR_LAYER, 32'h2);
    submit_row(row);
    wait_results(14);
    $display("cfg_write: %0d register writes while macroblocks were in flight", writes_in_flight);
    if (writes_in_flight == 0)
      fail("no write met a macroblock in flight");
  endtask

  // main sequence

  initial begin : main
    // The design's assertions hold from the first reset on. A gate-level run starts from random register states,
    // in which the engines' reset registers can read released before the reset reaches them.
    $assertoff;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    result_ready = 1'b0;
    cycle = 0;
    ring_tick = 0;
    core_epoch = 0;
    release_cycle = 0;
    first_fill_edge = -1;
    first_pred_edge = -1;
    progress_cycle = 0;
    base_beats_in_block = 0;
    pred_transfers = 0;
    config_writing = 0;
    writes_in_flight = 0;
    violations = 0;
    failed = 0;
    passed = 0;
    offer_open = 0;
    offer_data = '0;
    ring_lock = 0;
    ring_next_id = 0;
    for (int id = 0; id < RING_IDS; id++) begin
      ring_open[id] = 0;
      ring_done[id] = 0;
    end
    pred_turnaround = 8;
    pred_early = 0;
    first_header_delay = 0;
    fill_stall_percent = 0;
    base_stall_percent = 0;
    pred_stall_percent = 0;
    result_stall_percent = 0;
    ring_gap_percent = 0;
    shuffle_beats = 0;
    junk_fields = 0;
    hold_results_for_writes = 0;
    hold_results = 0;
    reset_held_off = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = mix(32'(seed) ^ 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = mix(random_state ^ 32'(test_name[i]));
    if (random_state == 0)
      random_state = 1;
    max_cycles = 60000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    model.reset();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period_ns);

    // both resets at the start, the ring first
    repeat (3)
      @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    core_reset_release(4);
    repeat (4)
      @(posedge clk);
    $asserton;

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "backpressure": test_backpressure();
      "edge": test_edge();
      "base": test_base();
      "ties": test_ties();
      "early_pred": test_early_pred();
      "cfg_write": test_cfg_write();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (10)
      @(posedge clk);
    if (fill_queue.size() > 0 || pred_queue.size() > 0 || base_queue.size() > 0)
      fail("stimulus left unsent");
    pass();
  end

endmodule
