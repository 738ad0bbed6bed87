module layer_table
  import me_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,

  input  logic           access_request,
  input  logic           access_write,
  input  logic [7:0]     access_address,
  input  logic [31:0]    access_write_data,
  output logic           access_acknowledge,
  output logic           access_error,
  output logic [31:0]    access_read_data,

  output logic [8:0][2:0] layer_entries,
  output logic [6:0]     range_x_first,
  output logic [6:0]     range_x_last,
  output logic [5:0]     range_y_first,
  output logic [5:0]     range_y_last,

  input  logic [1:0]     in_flight,
  input  logic           result_counted
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SEARCH_RANGE = 8'h04;
  localparam logic [7:0] ADDRESS_LAYER_FIRST = 8'h10;
  localparam logic [7:0] ADDRESS_LAYER_LAST = 8'h18;
  localparam logic [7:0] ADDRESS_STATUS = 8'h20;

  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(CANDIDATE_COLUMNS), 8'h01};
  localparam logic [2:0] LAYER_RESET = 3'h3;

  // request from the ring domain
  // The ring holds the request fields steady from before its request rises until after the acknowledge has
  // fallen. The fields that a register takes are copied into core registers on the synchronized rising edge and
  // used from the next cycle, so no ring register feeds core logic.
  logic        request_seen;
  logic        request_last;
  logic        access_start;
  logic        access_perform;
  logic        acknowledge;
  logic        request_write;
  logic [7:0]  request_address;
  logic [4:0]  request_low;
  logic [6:0]  request_x_last;
  logic [5:0]  request_y_first;
  logic [5:0]  request_y_last;
  logic        core_in_reset;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  assign access_start = request_seen & ~request_last;

  // write data bits outside every register field are dropped
  logic unused_write_bits;

  assign unused_write_bits = ^{access_write_data[31:30], access_write_data[23:22], access_write_data[15],
                               access_write_data[7:5]};

  always_ff @(posedge clk) begin
    if (access_start) begin
      request_write <= access_write;
      request_address <= access_address;
      request_low <= access_write_data[4:0];
      request_x_last <= access_write_data[14:8];
      request_y_first <= access_write_data[21:16];
      request_y_last <= access_write_data[29:24];
    end
  end

  // The handshake registers have no reset, so the ring gets an answer while the core is in reset. The response
  // registers load on the edge that raises the acknowledge and hold until the next request. The ring reads them
  // only after its synchronizer has seen the acknowledge, and the path is bounded to one core period.
  always_ff @(posedge clk) begin
    request_last <= request_seen;
    access_perform <= access_start;
    if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (access_perform) begin
      acknowledge <= 1'b1;
    end
  end

  assign core_in_reset = ~(rst_n & port_rst_n);

  // address decode
  logic       is_id;
  logic       is_range;
  logic       is_layer;
  logic       is_status;
  logic [3:0] layer_index;

  assign is_id = request_address == ADDRESS_ID;
  assign is_range = request_address == ADDRESS_SEARCH_RANGE;
  assign is_layer = request_address >= ADDRESS_LAYER_FIRST && request_address <= ADDRESS_LAYER_LAST;
  assign is_status = request_address == ADDRESS_STATUS;
  assign layer_index = 4'(request_address - ADDRESS_LAYER_FIRST);

  logic write_range;
  logic write_layer;

  assign write_range = access_perform & ~core_in_reset & request_write & is_range;
  assign write_layer = access_perform & ~core_in_reset & request_write & is_layer;

  // registers
  logic [15:0] results_given;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_x_first <= 7'd0;
      range_x_last <= 7'd112;
      range_y_first <= 6'd0;
      range_y_last <= 6'd32;
      layer_entries <= {9{LAYER_RESET}};
      results_given <= 16'd0;
    end else begin
      if (write_range) begin
        range_x_first <= {request_low, 2'b00};
        range_x_last <= request_x_last;
        range_y_first <= request_y_first;
        range_y_last <= request_y_last;
      end
      if (write_layer) begin
        layer_entries[layer_index] <= request_low[2:0];
      end
      if (result_counted) begin
        results_given <= results_given + 16'd1;
      end
    end
  end

  // read values
  logic [31:0] read_value;
  logic        read_known;
  logic        write_known;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_range) begin
      read_value = {2'b00, range_y_last, 2'b00, range_y_first, 1'b0, range_x_last, 3'b000, range_x_first[6:2]};
    end else if (is_layer) begin
      read_value = {29'd0, layer_entries[layer_index]};
    end else if (is_status) begin
      read_value = {14'd0, in_flight, results_given};
    end
  end

  assign read_known = is_id | is_range | is_layer | is_status;
  assign write_known = is_range | is_layer;

  // response, held until the next request
  always_ff @(posedge clk) begin
    if (access_perform) begin
      if (core_in_reset) begin
        access_error <= 1'b1;
        access_read_data <= '0;
      end else if (request_write) begin
        access_error <= ~write_known;
        access_read_data <= '0;
      end else begin
        access_error <= ~read_known;
        access_read_data <= read_value;
      end
    end
  end

  assign access_acknowledge = acknowledge;

endmodule
