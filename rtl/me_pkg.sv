package me_pkg;

  // size parameter: candidates scored per batch by one engine
  localparam int CANDIDATE_COLUMNS = 12;

  // engines and scan
  localparam int ENGINES = 8;
  localparam int ENGINE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 33;

  // window geometry in pixels
  localparam int WINDOW_ROWS = 48;
  localparam int WINDOW_COLUMNS = 128;
  localparam int STRIP_COLUMNS = 32;
  localparam int STRIP_SLOTS = 5;
  localparam int MAX_POS_X = WINDOW_COLUMNS - 16;
  localparam int MAX_POS_Y = WINDOW_ROWS - 16;
  localparam int ORIGIN_Y = 16;
  localparam int ORIGIN_X_EVEN = 48;
  localparam int ORIGIN_X_ODD = 64;

  // costs
  localparam int COST_BITS = 17;
  localparam logic [COST_BITS-1:0] COST_MAX = '1;

  // reference index of a candidate
  localparam logic [1:0] REF_WINDOW0 = 2'd0;
  localparam logic [1:0] REF_WINDOW1 = 2'd1;
  localparam logic [1:0] REF_BASE = 2'd2;
  localparam logic [1:0] REF_NONE = 2'd3;

  // fill port beat kinds
  localparam logic [1:0] FILL_HEADER = 2'd0;
  localparam logic [1:0] FILL_BLOCK = 2'd1;
  localparam logic [1:0] FILL_WINDOW = 2'd2;

  // engine fill bus beat kinds (FILL_BLOCK and FILL_WINDOW as above)
  localparam logic [1:0] ENGINE_FILL_GO = 2'd3;

  // register ring
  localparam logic [3:0] RING_NODE = 4'd5;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_ERROR = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;

  // ordering key of one candidate: a smaller key wins
  typedef struct packed {
    logic [COST_BITS-1:0] cost;
    logic [1:0]           ref_index;
    logic [5:0]           pos_y;
    logic [6:0]           pos_x;
  } candidate_t;

  // best candidate of each shape: 0 is 16x16, 1 to 4 are the 8x8 quadrants in raster order
  typedef candidate_t [4:0] shape_best_t;

  // one batch, or a base token, as granted to an engine
  typedef struct packed {
    logic       token;
    logic       mb_slot;
    logic       odd;
    logic       window;
    logic [2:0] base_strip;
    logic [5:0] pos_y;
    logic [6:0] first_x;
    logic [6:0] last_x;
  } batch_t;

  // predictor fields used inside the block
  typedef struct packed {
    logic [7:0] lambda;
    logic [7:0] mv2_y;
    logic [7:0] mv2_x;
    logic [7:0] mv1_y;
    logic [7:0] mv1_x;
    logic [7:0] mv0_y;
    logic [7:0] mv0_x;
  } predictor_t;

endpackage
