module ring_ctrl
  import me_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  status;
    logic [3:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
  } packet_t;

  packet_t incoming;
  logic    for_this_node;

  assign incoming = ring_in_data;
  assign for_this_node = ring_in_valid && incoming.node == RING_NODE
                         && (incoming.kind == RING_READ || incoming.kind == RING_WRITE);

  // acknowledge from the core domain
  logic acknowledge_seen;

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // open request and its response
  logic        request_open;
  logic        request_level;
  logic        response_ready;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        out_valid;
  packet_t     outgoing;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_open <= 1'b0;
      request_level <= 1'b0;
      response_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      // output slot: pass, answer busy, send the response in an empty slot, or stay empty
      if (ring_in_valid && !for_this_node) begin
        out_valid <= 1'b1;
        outgoing <= incoming;
      end else if (for_this_node && request_open) begin
        out_valid <= 1'b1;
        outgoing <= '{kind: RING_RESPONSE, status: RING_BUSY, node: RING_NODE, address: incoming.address,
                      data: 32'd0};
      end else if (!ring_in_valid && response_ready) begin
        out_valid <= 1'b1;
        outgoing <= '{kind: RING_RESPONSE, status: response_status, node: RING_NODE, address: access_address,
                      data: response_data};
        response_ready <= 1'b0;
        request_open <= 1'b0;
      end else begin
        out_valid <= 1'b0;
      end

      // a request to this node is taken off the ring
      if (for_this_node && !request_open) begin
        request_open <= 1'b1;
        access_write <= incoming.kind == RING_WRITE;
        access_address <= incoming.address;
        access_write_data <= incoming.data;
      end

      // four-phase handshake with the core: a new request waits until the last acknowledge has fallen
      if (request_open && !response_ready && !request_level && !acknowledge_seen) begin
        request_level <= 1'b1;
      end
      if (request_level && acknowledge_seen) begin
        request_level <= 1'b0;
        response_ready <= 1'b1;
        response_status <= access_error ? RING_ERROR : RING_OK;
        response_data <= access_read_data;
      end
    end
  end

  assign access_request = request_level;
  assign ring_out_valid = out_valid & ring_rst_n;
  assign ring_out_data = outgoing;

endmodule
