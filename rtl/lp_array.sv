// The PE array: ROWS rows by 8 columns of lp_pe. Operands move east through
// the operand registers and column values move south, from the north edge in
// row 0 to the south output in row ROWS-1. Each column has its own clock gate,
// open while a flag enters the column or is held in it. East operands reach
// column 4 over the bypass lane in the cycle in which west operands reach
// column 0.
module lp_array #(
  parameter int ROWS = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [ROWS-1:0][7:0] west_data,
  input  logic [ROWS-1:0]      west_valid,
  input  logic [ROWS-1:0]      west_first,
  input  logic [ROWS-1:0]      west_last,

  input  logic [ROWS-1:0][7:0] east_data,
  input  logic [ROWS-1:0]      east_valid,
  input  logic [ROWS-1:0]      east_first,
  input  logic [ROWS-1:0]      east_last,

  input  logic [7:0][7:0]      north_data,
  input  logic [7:0][1:0]      north_kind,
  input  logic [7:0][2:0]      north_row,

  output logic [7:0][31:0]     south_data,
  output logic [7:0]           south_valid,
  output logic [7:0]           south_last,
  output logic                 corner_first,
  output logic                 bypass_first
);

  localparam int COLUMNS = 8;
  localparam int BYPASS_COLUMN = 4;
  localparam int ROW_BITS = ROWS > 4 ? 3 : ROWS > 2 ? 2 : 1;

  logic [COLUMNS-1:0][ROWS-1:0][7:0]          operand_data;
  logic [COLUMNS-1:0][ROWS-1:0]               operand_valid;
  logic [COLUMNS-1:0][ROWS-1:0]               operand_first;
  logic [COLUMNS-1:0][ROWS-1:0]               operand_last;
  logic [COLUMNS-1:0][ROWS-1:0]               operand_split;
  logic [COLUMNS-1:0][ROWS-1:0][31:0]         column_data;
  logic [COLUMNS-1:0][ROWS-1:0][2:0]          column_kind;
  logic [COLUMNS-1:0][ROWS-1:0][ROW_BITS-1:0] column_row;
  logic [COLUMNS-1:0][ROWS-1:0]               result_valid;
  logic [COLUMNS-1:0][ROWS-1:0]               result_last;
  logic [COLUMNS-1:0][ROWS-1:0]               busy;
  logic [COLUMNS-1:0]                         column_enable;
  logic [COLUMNS-1:0]                         column_clk;

  for (genvar k = 0; k < COLUMNS; k++) begin : column

    // Flags entering from the west
    logic entering;

    if (k == 0) begin : west_edge
      assign entering = |west_valid;
    end else if (k == BYPASS_COLUMN) begin : bypass_edge
      assign entering = (|operand_valid[k-1]) | (|east_valid);
    end else begin : neighbour
      assign entering = |operand_valid[k-1];
    end

    // Clock gate
    assign column_enable[k] = (|busy[k]) | entering | (north_kind[k] != 2'd0);

    lp_clock_gate gate (
      .clk(clk),
      .enable(column_enable[k]),
      .reset(reset),
      .test_enable(scan_en),
      .gated_clk(column_clk[k])
    );

    for (genvar r = 0; r < ROWS; r++) begin : row
      logic [7:0]          left_data;
      logic                left_valid;
      logic                left_first;
      logic                left_last;
      logic                left_split;
      logic [31:0]         above_data;
      logic [2:0]          above_kind;
      logic [ROW_BITS-1:0] above_row;

      // A west operand that entered with an east operand belongs to the west
      // half of a split step, and column 4 drops it.
      if (k == 0) begin : west_operand
        assign left_data = west_data[r];
        assign left_valid = west_valid[r];
        assign left_first = west_first[r];
        assign left_last = west_last[r];
        assign left_split = east_valid[r];
      end else if (k == BYPASS_COLUMN) begin : bypass_operand
        assign left_data = east_valid[r] ? east_data[r] : operand_data[k-1][r];
        assign left_valid = east_valid[r] | (operand_valid[k-1][r] & ~operand_split[k-1][r]);
        assign left_first = east_valid[r] ? east_first[r] : operand_first[k-1][r];
        assign left_last = east_valid[r] ? east_last[r] : operand_last[k-1][r];
        assign left_split = 1'b0;
      end else if (k > BYPASS_COLUMN) begin : east_half_operand
        assign left_data = operand_data[k-1][r];
        assign left_valid = operand_valid[k-1][r];
        assign left_first = operand_first[k-1][r];
        assign left_last = operand_last[k-1][r];
        assign left_split = 1'b0;
      end else begin : west_half_operand
        assign left_data = operand_data[k-1][r];
        assign left_valid = operand_valid[k-1][r];
        assign left_first = operand_first[k-1][r];
        assign left_last = operand_last[k-1][r];
        assign left_split = operand_split[k-1][r];
      end

      if (r == 0) begin : north_column
        assign above_data = {24'd0, north_data[k]};
        assign above_kind = {1'b0, north_kind[k]};
        assign above_row = north_row[k][ROW_BITS-1:0];
      end else begin : upper_column
        assign above_data = column_data[k][r-1];
        assign above_kind = column_kind[k][r-1];
        assign above_row = column_row[k][r-1];
      end

      lp_pe #(
        .ROW(r),
        .ROW_BITS(ROW_BITS)
      ) pe (
        .clk(column_clk[k]),
        .reset(reset),
        .left_data(left_data),
        .left_valid(left_valid),
        .left_first(left_first),
        .left_last(left_last),
        .left_split(left_split),
        .above_data(above_data),
        .above_kind(above_kind),
        .above_row(above_row),
        .operand_data(operand_data[k][r]),
        .operand_valid(operand_valid[k][r]),
        .operand_first(operand_first[k][r]),
        .operand_last(operand_last[k][r]),
        .operand_split(operand_split[k][r]),
        .column_data(column_data[k][r]),
        .column_kind(column_kind[k][r]),
        .column_row(column_row[k][r]),
        .result_valid(result_valid[k][r]),
        .result_last(result_last[k][r]),
        .busy(busy[k][r])
      );
    end

    // South edge
    assign south_data[k] = column_data[k][ROWS-1];
    assign south_valid[k] = result_valid[k][ROWS-1];
    assign south_last[k] = result_last[k][ROWS-1];
  end

  // Latency monitor taps
  assign corner_first = operand_valid[0][0] & operand_first[0][0];

  always_ff @(posedge clk) begin
    if (reset)
      bypass_first <= 1'b0;
    else
      bypass_first <= east_valid[0] & east_first[0];
  end

endmodule
