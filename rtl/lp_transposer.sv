// Streaming 8 x 8 transposer of 32-bit words. The matrix shifts one step a
// cycle, with the input word entering the last column in one block and the
// last row in the next, so the block before leaves transposed through column 0
// or row 0. Output word j thus follows input word j by eight cycles. A short
// last block is filled with zero words, and one more block of shifts empties
// the matrix.
module lp_transposer (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             in_valid,
  input  logic             in_last,
  input  logic [7:0][31:0] in_data,

  output logic             out_valid,
  output logic             out_last,
  output logic [7:0][31:0] out_data
);

  // Block state
  logic [2:0] position;
  logic       filling;
  logic       fill_last;
  logic       emptying;
  logic       empty_last;
  logic       vertical;
  logic       active;
  logic       block_end;
  logic       ends_pass;

  assign active = filling || emptying;
  assign block_end = position == 3'd7;
  assign ends_pass = fill_last || (in_valid && in_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 3'd0;
      filling <= 1'b0;
      fill_last <= 1'b0;
      emptying <= 1'b0;
      empty_last <= 1'b0;
      vertical <= 1'b0;
    end else if (!active) begin
      if (in_valid) begin
        position <= 3'd1;
        filling <= 1'b1;
        fill_last <= in_last;
      end
    end else begin
      position <= position + 3'd1;
      if (block_end) begin
        vertical <= !vertical;
        emptying <= filling;
        empty_last <= ends_pass;
        filling <= filling && !ends_pass;
        fill_last <= 1'b0;
      end else if (in_valid && in_last) begin
        fill_last <= 1'b1;
      end
    end
  end

  assign out_valid = emptying;
  assign out_last = emptying && empty_last && block_end;

  // Matrix
  logic                  matrix_clk;
  logic [7:0][31:0]      entering;
  logic [7:0][7:0][31:0] matrix;

  lp_clock_gate gate (
    .clk(clk),
    .enable(active || in_valid),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(matrix_clk)
  );

  // Padding words of a short last block are zero
  assign entering = in_valid ? in_data : '0;

  for (genvar row = 0; row < 8; row++) begin : matrix_row
    for (genvar column = 0; column < 8; column++) begin : matrix_column
      logic [31:0] word;
      logic [31:0] next_row_word;
      logic [31:0] next_column_word;

      if (row == 7) begin : last_row
        assign next_row_word = entering[column];
      end else begin : inner_row
        assign next_row_word = matrix[row+1][column];
      end

      if (column == 7) begin : last_column
        assign next_column_word = entering[row];
      end else begin : inner_column
        assign next_column_word = matrix[row][column+1];
      end

      always_ff @(posedge matrix_clk) begin
        word <= vertical ? next_row_word : next_column_word;
      end

      assign matrix[row][column] = word;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : output_lane
    assign out_data[lane] = vertical ? matrix[0][lane] : matrix[lane][0];
  end

endmodule
