module window_align
  import me_pkg::*;
#(
  parameter int OPERAND_PIXELS = CANDIDATE_COLUMNS + 7
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            row_read,
  input  logic                            row_window,
  input  logic [2:0]                      row_rotate,
  input  logic [3:0]                      row_groups,
  input  logic [3:0]                      row_index,
  input  logic                            row_slot,
  input  logic [1:0][3:0][63:0]           bank_read_data,

  output logic                            align_valid,
  output logic                            align_half,
  output logic [3:0]                      align_row,
  output logic                            align_slot,

  output logic                            operand_valid,
  output logic                            operand_half,
  output logic [3:0]                      operand_row,
  output logic [OPERAND_PIXELS-1:0][7:0]  operand
);

  // row issued to the banks
  logic       issued_q;
  logic       issued_window_q;
  logic [2:0] issued_rotate_q;
  logic [3:0] issued_groups_q;
  logic [3:0] issued_row_q;
  logic       issued_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read) begin
      issued_window_q <= row_window;
      issued_rotate_q <= row_rotate;
      issued_groups_q <= row_groups;
      issued_row_q <= row_index;
      issued_slot_q <= row_slot;
    end
  end

  // read registers beside the banks; groups past column 127 were not read and are zeroed
  logic [1:0]             read_clk;
  logic [1:0][3:0][63:0]  read_q;

  for (genvar w = 0; w < 2; w++) begin : g_window
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      ((issued_q && issued_window_q == 1'(w)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk[w])
    );

    logic [3:0][63:0] bank_q;

    always_ff @(posedge read_clk[w]) begin
      for (int b = 0; b < 4; b++) begin
        bank_q[b] <= issued_groups_q[b] ? bank_read_data[w][b] : '0;
      end
    end

    assign read_q[w] = bank_q;
  end

  logic       captured_q;
  logic       right_q;
  logic       captured_window_q;
  logic [2:0] captured_rotate_q;
  logic [3:0] captured_row_q;
  logic       captured_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      right_q <= 1'b0;
    end else begin
      captured_q <= issued_q;
      right_q <= captured_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issued_q) begin
      captured_window_q <= issued_window_q;
      captured_rotate_q <= issued_rotate_q;
      captured_row_q <= issued_row_q;
      captured_slot_q <= issued_slot_q;
    end
  end

  // left half in the first cycle after capture, right half in the second
  assign align_valid = captured_q || right_q;
  assign align_half = right_q;
  assign align_row = captured_row_q;
  assign align_slot = captured_slot_q;

  // the read registers form a ring of eight 4-pixel quads, bank b holding quads 2b and 2b+1
  logic [7:0][31:0]                 span_quads;
  logic [2:0]                       rotate;
  logic [OPERAND_PIXELS-1:0][7:0]   aligned;

  assign span_quads = captured_window_q ? read_q[1] : read_q[0];
  assign rotate = captured_rotate_q + {1'b0, right_q, 1'b0};

  always_comb begin
    for (int p = 0; p < OPERAND_PIXELS; p++) begin
      aligned[p] = span_quads[3'(rotate + 3'(p / 4))][8 * (p % 4) +: 8];
    end
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (align_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= aligned;
    operand_half <= align_half;
    operand_row <= align_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= align_valid;
    end
  end

endmodule
