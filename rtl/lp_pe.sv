// One multiply-accumulate element of the array. The operand is multiplied
// into the product register, and the next stage adds the product into the
// column register (WS, IS, split) or into the stationary accumulator (OS). We
// need no mode input: an operand that meets a streamed weight in its own column
// register is an OS step, and any other valid operand uses the stationary byte.
module lp_pe #(
  parameter int ROW = 0,
  parameter int ROW_BITS = 2
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [7:0]          left_data,
  input  logic                left_valid,
  input  logic                left_first,
  input  logic                left_last,
  input  logic                left_split,

  input  logic [31:0]         above_data,
  input  logic [2:0]          above_kind,
  input  logic [ROW_BITS-1:0] above_row,

  output logic [7:0]          operand_data,
  output logic                operand_valid,
  output logic                operand_first,
  output logic                operand_last,
  output logic                operand_split,

  output logic [31:0]         column_data,
  output logic [2:0]          column_kind,
  output logic [ROW_BITS-1:0] column_row,

  output logic                result_valid,
  output logic                result_last,
  output logic                busy
);

  // Column kinds. Codes 0 to 3 equal the north edge kinds, so row 0 takes the
  // north kind as it is. Bit 2 marks a finished value.
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_LOAD = 3'd1;
  localparam logic [2:0] KIND_STREAM = 3'd2;
  localparam logic [2:0] KIND_TOKEN = 3'd3;
  localparam logic [2:0] KIND_SUM = 3'd4;
  localparam logic [2:0] KIND_SUM_LAST = 3'd5;
  localparam logic [2:0] KIND_RESULT = 3'd6;
  localparam logic [2:0] KIND_RESULT_TOKEN = 3'd7;

  logic [31:0] stationary;
  logic [15:0] product;
  logic        product_valid;
  logic        product_os;
  logic        product_mark;
  logic        emit_pending;

  // Operand
  always_ff @(posedge clk) begin
    operand_data <= left_data;
    operand_first <= left_first;
    operand_last <= left_last;
    operand_split <= left_split;
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= left_valid;
  end

  // Multiply
  logic               column_stream;
  logic signed [7:0]  multiplicand;
  logic signed [7:0]  multiplier;
  logic signed [15:0] product_next;

  assign multiplicand = operand_data;
  assign multiplier = column_stream ? column_data[7:0] : stationary[7:0];
  assign product_next = multiplicand * multiplier;

  // The mark is the first step for an OS product and the last step otherwise
  always_ff @(posedge clk) begin
    product <= product_next;
    product_os <= column_stream;
    product_mark <= column_stream ? operand_first : operand_last;
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  // Add
  logic        accumulate;
  logic        add_to_column;
  logic [31:0] addend;
  logic [31:0] sum;

  assign accumulate = product_valid & product_os;
  assign add_to_column = product_valid & ~product_os;

  always_comb begin
    addend = '0;
    if (product_os && !product_mark)
      addend = stationary;
    else if (!product_os && ROW > 0)
      addend = above_data;
  end

  assign sum = addend + {{16{product[15]}}, product};

  // Preload and drain token from above. After the token we pass on the value
  // from above for one more cycle, then put the accumulator on the column.
  logic take_load;
  logic token_above;

  assign take_load = above_kind == KIND_LOAD && above_row == ROW_BITS'(ROW);
  assign token_above = above_kind == KIND_TOKEN || above_kind == KIND_RESULT_TOKEN;

  // Stationary
  always_ff @(posedge clk) begin
    if (take_load)
      stationary[7:0] <= above_data[7:0];
    else if (accumulate)
      stationary <= sum;
  end

  // Column
  always_ff @(posedge clk) begin
    column_row <= above_row;
    if (emit_pending)
      column_data <= stationary;
    else if (add_to_column)
      column_data <= sum;
    else
      column_data <= above_data;
  end

  // The partial sum has priority over a load from above. With the one-step
  // gap between passes, row 0's load of the next pass arrives together with
  // the last partial sum of the pass before, and row 0 takes that load from
  // the north edge in the same cycle. A taken load leaves the column.
  logic [2:0] kind_next;

  always_comb begin
    if (emit_pending)
      kind_next = KIND_RESULT_TOKEN;
    else if (add_to_column)
      kind_next = product_mark ? KIND_SUM_LAST : KIND_SUM;
    else if (token_above)
      kind_next = above_kind == KIND_RESULT_TOKEN ? KIND_RESULT : KIND_NONE;
    else if (take_load)
      kind_next = KIND_NONE;
    else
      kind_next = above_kind;
  end

  // The stream decode has its own flop to keep it out of the multiply stage
  always_ff @(posedge clk) begin
    if (reset) begin
      column_kind <= KIND_NONE;
      column_stream <= 1'b0;
      emit_pending <= 1'b0;
    end else begin
      column_kind <= kind_next;
      column_stream <= kind_next == KIND_STREAM;
      emit_pending <= token_above;
    end
  end

  // Status
  assign result_valid = column_kind[2];
  assign result_last = column_kind == KIND_SUM_LAST || column_kind == KIND_RESULT_TOKEN;
  assign busy = operand_valid | product_valid | emit_pending | (column_kind != KIND_NONE);

endmodule
