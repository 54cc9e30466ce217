// Feed network between the operand bank read registers and the array edges.
// The sequencer's issue bundle is registered twice more, so that the selects
// are ready when the bank data arrives, and then every edge position takes one
// byte from the 48 bank lanes (or 0) into its edge register. Skew registers
// delay west and east row r by r cycles and north column k by k cycles.
module lp_feed #(
  parameter int ROWS = 4,
  localparam int EDGE_POSITIONS = 2 * ROWS + 8
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic [EDGE_POSITIONS-1:0][6:0] issue_select,
  input  logic                           issue_stream,
  input  logic                           issue_split,
  input  logic                           issue_first,
  input  logic                           issue_last,
  input  logic [1:0]                     issue_north_kind,
  input  logic [2:0]                     issue_north_row,

  input  logic [5:0][63:0]               bank_data,

  output logic [ROWS-1:0][7:0]           west_data,
  output logic [ROWS-1:0]                west_valid,
  output logic [ROWS-1:0]                west_first,
  output logic [ROWS-1:0]                west_last,

  output logic [ROWS-1:0][7:0]           east_data,
  output logic [ROWS-1:0]                east_valid,
  output logic [ROWS-1:0]                east_first,
  output logic [ROWS-1:0]                east_last,

  output logic [7:0][7:0]                north_data,
  output logic [7:0][1:0]                north_kind,
  output logic [7:0][2:0]                north_row,

  output logic                           east_edge_first
);

  localparam int COLUMNS = 8;
  localparam int PAIRS = 3;
  localparam int NORTH = 2 * ROWS;

  // Select and flag stage 1
  logic [EDGE_POSITIONS-1:0][6:0] select_held;
  logic                           stream_held;
  logic                           split_held;
  logic                           first_held;
  logic                           last_held;
  logic [1:0]                     kind_held;
  logic [2:0]                     row_held;

  always_ff @(posedge clk) begin
    select_held <= issue_select;
    row_held <= issue_north_row;
    if (reset) begin
      stream_held <= 1'b0;
      split_held <= 1'b0;
      first_held <= 1'b0;
      last_held <= 1'b0;
      kind_held <= 2'd0;
    end else begin
      stream_held <= issue_stream;
      split_held <= issue_split;
      first_held <= issue_first;
      last_held <= issue_last;
      kind_held <= issue_north_kind;
    end
  end

  // Select stage 2, one copy for each bank pair
  // Every pair gets its own select register so that the registers can sit at
  // that pair's read registers, and only the 8-bit result of each pair crosses
  // the block. The lane and the bank within the pair are decoded to one-hot
  // here, so the crossbar is a flat AND-OR. A pair that does not supply the
  // byte has all its select bits at 0.
  logic [EDGE_POSITIONS-1:0][PAIRS-1:0][1:0] bank_hot_next;
  logic [EDGE_POSITIONS-1:0][PAIRS-1:0][7:0] lane_hot_next;
  logic [EDGE_POSITIONS-1:0][PAIRS-1:0][1:0] bank_hot;
  logic [EDGE_POSITIONS-1:0][PAIRS-1:0][7:0] lane_hot;

  for (genvar position = 0; position < EDGE_POSITIONS; position++) begin : decode
    for (genvar pair = 0; pair < PAIRS; pair++) begin : pair_select
      logic hit;

      assign hit = !select_held[position][6] && select_held[position][5:4] == 2'(pair);

      for (genvar bank = 0; bank < 2; bank++) begin : bank_bit
        assign bank_hot_next[position][pair][bank] = hit && select_held[position][3] == 1'(bank);
      end

      for (genvar lane = 0; lane < 8; lane++) begin : lane_bit
        assign lane_hot_next[position][pair][lane] = hit && select_held[position][2:0] == 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_hot <= bank_hot_next;
    lane_hot <= lane_hot_next;
  end

  // Flag stage 2
  logic       stream_ready;
  logic       split_ready;
  logic       first_ready;
  logic       last_ready;
  logic [1:0] kind_ready;
  logic [2:0] row_ready;

  always_ff @(posedge clk) begin
    row_ready <= row_held;
    if (reset) begin
      stream_ready <= 1'b0;
      split_ready <= 1'b0;
      first_ready <= 1'b0;
      last_ready <= 1'b0;
      kind_ready <= 2'd0;
    end else begin
      stream_ready <= stream_held;
      split_ready <= split_held;
      first_ready <= first_held;
      last_ready <= last_held;
      kind_ready <= kind_held;
    end
  end

  // Crossbar
  logic [PAIRS-1:0][1:0][7:0][7:0] pair_bytes;
  logic [EDGE_POSITIONS-1:0][7:0]  crossbar;

  assign pair_bytes = bank_data;

  for (genvar position = 0; position < EDGE_POSITIONS; position++) begin : position_mux
    logic [PAIRS-1:0][1:0][7:0] bank_byte;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : pair_mux
      for (genvar bank = 0; bank < 2; bank++) begin : bank_mux
        logic [7:0][7:0] lane_byte;

        for (genvar lane = 0; lane < 8; lane++) begin : lane_gate
          assign lane_byte[lane] = {8{lane_hot[position][pair][lane]}} & pair_bytes[pair][bank][lane];
        end

        assign bank_byte[pair][bank] = {8{bank_hot[position][pair][bank]}} & (
          lane_byte[0] | lane_byte[1] | lane_byte[2] | lane_byte[3] |
          lane_byte[4] | lane_byte[5] | lane_byte[6] | lane_byte[7]);
      end
    end

    assign crossbar[position] = bank_byte[0][0] | bank_byte[0][1] | bank_byte[1][0]
                              | bank_byte[1][1] | bank_byte[2][0] | bank_byte[2][1];
  end

  // Edge registers
  logic [EDGE_POSITIONS-1:0][7:0] edge_data;

  always_ff @(posedge clk) begin
    edge_data <= crossbar;
  end

  // Edge flags and their skew
  // All rows of one edge carry the same flags, so one chain serves the edge
  // and row r takes its stage r.
  logic [ROWS-1:0]          west_valid_chain;
  logic [ROWS-1:0]          first_chain;
  logic [ROWS-1:0]          last_chain;
  logic [ROWS-1:0]          east_valid_chain;
  logic [COLUMNS-1:0][1:0]  kind_chain;
  logic [COLUMNS-1:0][2:0]  row_chain;

  always_ff @(posedge clk) begin
    row_chain[0] <= row_ready;
    for (int column = 1; column < COLUMNS; column++) begin
      row_chain[column] <= row_chain[column-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid_chain <= '0;
      first_chain <= '0;
      last_chain <= '0;
      east_valid_chain <= '0;
      kind_chain <= '0;
      east_edge_first <= 1'b0;
    end else begin
      west_valid_chain[0] <= stream_ready;
      first_chain[0] <= first_ready;
      last_chain[0] <= last_ready;
      east_valid_chain[0] <= stream_ready && split_ready;
      for (int row = 1; row < ROWS; row++) begin
        west_valid_chain[row] <= west_valid_chain[row-1];
        first_chain[row] <= first_chain[row-1];
        last_chain[row] <= last_chain[row-1];
        east_valid_chain[row] <= east_valid_chain[row-1];
      end
      kind_chain[0] <= kind_ready;
      for (int column = 1; column < COLUMNS; column++) begin
        kind_chain[column] <= kind_chain[column-1];
      end
      east_edge_first <= stream_ready && split_ready && first_ready;
    end
  end

  assign west_valid = west_valid_chain;
  assign west_first = first_chain;
  assign west_last = last_chain;
  assign east_valid = east_valid_chain;
  assign east_first = first_chain;
  assign east_last = last_chain;
  assign north_kind = kind_chain;
  assign north_row = row_chain;

  // Data skew
  for (genvar row = 0; row < ROWS; row++) begin : west_row
    if (row == 0) begin : direct
      assign west_data[row] = edge_data[row];
    end else begin : skewed
      logic [row-1:0][7:0] stage;

      always_ff @(posedge clk) begin
        stage[0] <= edge_data[row];
        for (int delay = 1; delay < row; delay++) begin
          stage[delay] <= stage[delay-1];
        end
      end

      assign west_data[row] = stage[row-1];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : east_row
    if (row == 0) begin : direct
      assign east_data[row] = edge_data[ROWS+row];
    end else begin : skewed
      logic [row-1:0][7:0] stage;

      always_ff @(posedge clk) begin
        stage[0] <= edge_data[ROWS+row];
        for (int delay = 1; delay < row; delay++) begin
          stage[delay] <= stage[delay-1];
        end
      end

      assign east_data[row] = stage[row-1];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : north_column
    if (column == 0) begin : direct
      assign north_data[column] = edge_data[NORTH+column];
    end else begin : skewed
      logic [column-1:0][7:0] stage;

      always_ff @(posedge clk) begin
        stage[0] <= edge_data[NORTH+column];
        for (int delay = 1; delay < column; delay++) begin
          stage[delay] <= stage[delay-1];
        end
      end

      assign north_data[column] = stage[column-1];
    end
  end

endmodule
