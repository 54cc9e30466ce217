// Drain path from the south edge of the array to the output banks. Each
// column waits in a delay line until the eight lanes of a word line up, and the
// sum register adds the partial sums read from the other output bank while the
// word was still in the delay lines. The word is then written, through the
// transposer when its pass is the transposing last pass of a chain. A record
// for each started pass tells us how to treat its words.
module lp_drain (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic [7:0][31:0]    south_data,
  input  logic [7:0]          south_valid,
  input  logic [7:0]          south_last,

  input  logic                pass_push,
  input  logic                pass_split,
  input  logic                pass_accumulate,
  input  logic                pass_transpose,
  input  logic [7:0]          pass_out_base,
  input  logic                pass_write_bank,
  input  logic                pass_final,
  output logic                pass_ready,

  input  logic [1:0][255:0]   out_data,

  output logic [1:0]          path_request_valid,
  output logic [1:0]          path_request_write,
  output logic [1:0][7:0]     path_request_address,
  output logic [1:0][255:0]   path_request_data,

  output logic                final_request,
  output logic                final_bank,
  output logic [7:0]          final_base,
  output logic [8:0]          final_words
);

  localparam int COLUMNS = 8;
  localparam int RECORDS = 4;

  // Column 4 leaves the array three cycles ahead of the lined-up word in every
  // mode, and column 7 is the last to leave, so these two columns pace the
  // partial-sum reads and the lined-up words.
  localparam int READ_COLUMN = 4;
  localparam int WORD_COLUMN = 7;

  typedef struct packed {
    logic       split;
    logic       accumulate;
    logic       transpose;
    logic [7:0] out_base;
    logic       write_bank;
    logic       final_pass;
  } pass_record_t;

  // Pass records
  // A record is pushed when its pass starts to issue and popped with the
  // pass's last write. The reads and the lined-up words of the next pass can
  // start before that, so each of them has its own pointer.
  pass_record_t [RECORDS-1:0] records;
  logic [2:0]                 push_pointer;
  logic [2:0]                 pop_pointer;
  logic [1:0]                 read_pointer;
  logic [1:0]                 word_pointer;
  logic                       pop;
  logic                       read_pass_end;
  logic                       word_pass_end;

  pass_record_t incoming;

  assign incoming.split = pass_split;
  assign incoming.accumulate = pass_accumulate;
  assign incoming.transpose = pass_transpose;
  assign incoming.out_base = pass_out_base;
  assign incoming.write_bank = pass_write_bank;
  assign incoming.final_pass = pass_final;

  always_ff @(posedge clk) begin
    if (pass_push) begin
      records[push_pointer[1:0]] <= incoming;
    end
  end

  assign read_pass_end = south_valid[READ_COLUMN] && south_last[READ_COLUMN];
  assign word_pass_end = south_valid[WORD_COLUMN] && south_last[WORD_COLUMN];

  always_ff @(posedge clk) begin
    if (reset) begin
      push_pointer <= 3'd0;
      pop_pointer <= 3'd0;
      read_pointer <= 2'd0;
      word_pointer <= 2'd0;
    end else begin
      push_pointer <= push_pointer + 3'(pass_push);
      pop_pointer <= pop_pointer + 3'(pop);
      read_pointer <= read_pointer + 2'(read_pass_end);
      word_pointer <= word_pointer + 2'(word_pass_end);
    end
  end

  // Pass ready
  // While a transposing pass is held we take no new pass. The next pass then
  // starts after the transposer has written its last word, so the transposer
  // and the write port are never shared between two passes.
  logic [2:0] held_next;
  logic       transpose_held;
  logic       transpose_held_next;
  logic       head_transpose;

  assign held_next = push_pointer - pop_pointer + 3'(pass_push) - 3'(pop);
  assign transpose_held_next = (pass_push && pass_transpose) || (transpose_held && !(pop && head_transpose));

  always_ff @(posedge clk) begin
    if (reset) begin
      transpose_held <= 1'b0;
      pass_ready <= 1'b1;
    end else begin
      transpose_held <= transpose_held_next;
      pass_ready <= held_next < 3'(RECORDS) && !transpose_held_next;
    end
  end

  // Partial-sum reads
  // The fields are copied a cycle after the pointer moves, and the address a
  // cycle after that, which is still ahead of the first word of the next pass.
  logic       read_accumulate;
  logic       read_bank;
  logic [7:0] read_base;
  logic [7:0] read_count;
  logic [7:0] read_count_next;
  logic [7:0] read_address;
  logic       read_request;

  always_ff @(posedge clk) begin
    read_accumulate <= records[read_pointer].accumulate;
    read_bank <= !records[read_pointer].write_bank;
    read_base <= records[read_pointer].out_base;
  end

  always_comb begin
    read_count_next = read_count;
    if (south_valid[READ_COLUMN]) begin
      read_count_next = south_last[READ_COLUMN] ? 8'd0 : read_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= 8'd0;
    end else begin
      read_count <= read_count_next;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_base + read_count_next;
  end

  assign read_request = south_valid[READ_COLUMN] && read_accumulate;

  // De-skew
  // Column k waits 7 - k cycles. In split mode the east half leaves the array
  // together with the west half, so columns 0 to 3 wait only 3 - k cycles.
  logic                     word_transpose;
  logic [7:0]               word_base;
  logic [7:0]               word_count;
  logic [3:0]               word_split;
  logic [COLUMNS-1:0][1:0]  partial_select;
  logic [COLUMNS-1:0][31:0] aligned;

  always_ff @(posedge clk) begin
    word_transpose <= records[word_pointer].transpose;
    word_base <= records[word_pointer].out_base;
  end

  // The split and partial-sum selects have a copy for each lane, which keeps
  // their fanout off the adder stage. The copies are marked keep, since
  // synthesis would otherwise merge them.
  for (genvar lane = 0; lane < COLUMNS; lane++) begin : lane_select
    logic [1:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 2; bank++) begin
        select[bank] <= records[word_pointer].accumulate && records[word_pointer].write_bank != 1'(bank);
      end
    end

    assign partial_select[lane] = select;

    if (lane < 4) begin : west_half
      logic split;

      (* keep *)
      always_ff @(posedge clk) begin
        split <= records[word_pointer].split;
      end

      assign word_split[lane] = split;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 8'd0;
    end else if (south_valid[WORD_COLUMN]) begin
      word_count <= south_last[WORD_COLUMN] ? 8'd0 : word_count + 8'd1;
    end
  end

  for (genvar column = 0; column < WORD_COLUMN; column++) begin : delay_line
    localparam int DEPTH = WORD_COLUMN - column;

    logic [DEPTH-1:0][31:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= south_data[column];
      for (int delay = 1; delay < DEPTH; delay++) begin
        stage[delay] <= stage[delay-1];
      end
    end

    if (column < 3) begin : west_half
      assign aligned[column] = word_split[column] ? stage[2-column] : stage[DEPTH-1];
    end else if (column == 3) begin : west_half_direct
      assign aligned[column] = word_split[column] ? south_data[column] : stage[DEPTH-1];
    end else begin : east_half
      assign aligned[column] = stage[DEPTH-1];
    end
  end

  assign aligned[WORD_COLUMN] = south_data[WORD_COLUMN];

  // Sum register
  logic [COLUMNS-1:0][31:0] partial;
  logic [COLUMNS-1:0][31:0] sum_data;
  logic                     sum_valid;
  logic                     sum_last;
  logic                     sum_transpose;
  logic [7:0]               sum_index;
  logic [7:0]               sum_address;

  for (genvar lane = 0; lane < COLUMNS; lane++) begin : partial_lane
    assign partial[lane] = ({32{partial_select[lane][0]}} & out_data[0][32*lane +: 32])
                         | ({32{partial_select[lane][1]}} & out_data[1][32*lane +: 32]);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < COLUMNS; lane++) begin
      sum_data[lane] <= aligned[lane] + partial[lane];
    end
    sum_last <= south_last[WORD_COLUMN];
    sum_transpose <= word_transpose;
    sum_index <= word_count;
    sum_address <= word_base + word_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= south_valid[WORD_COLUMN];
    end
  end

  // Transposer
  logic                     transposed_valid;
  logic                     transposed_last;
  logic [COLUMNS-1:0][31:0] transposed_data;
  logic [7:0]               transposed_count;

  lp_transposer transposer (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .in_valid(sum_valid && sum_transpose),
    .in_last(sum_last),
    .in_data(sum_data),
    .out_valid(transposed_valid),
    .out_last(transposed_last),
    .out_data(transposed_data)
  );

  logic [7:0] transposed_count_next;

  always_comb begin
    transposed_count_next = transposed_count;
    if (transposed_valid) begin
      transposed_count_next = transposed_last ? 8'd0 : transposed_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transposed_count <= 8'd0;
    end else begin
      transposed_count <= transposed_count_next;
    end
  end

  // Writes
  // Records are popped in order, so the head record belongs to the pass that
  // is writing, whether from the sum register or from the transposer.
  logic         head_bank;
  logic [7:0]   head_base;
  logic         head_final;
  logic         write_valid;
  logic         write_last;
  logic [7:0]   write_index;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic [7:0]   transposed_address;

  always_ff @(posedge clk) begin
    head_bank <= records[pop_pointer[1:0]].write_bank;
    head_base <= records[pop_pointer[1:0]].out_base;
    head_final <= records[pop_pointer[1:0]].final_pass;
    head_transpose <= records[pop_pointer[1:0]].transpose;
    transposed_address <= head_base + transposed_count_next;
  end

  assign write_valid = transposed_valid || (sum_valid && !sum_transpose);
  assign write_last = transposed_valid ? transposed_last : sum_last;
  assign write_index = transposed_valid ? transposed_count : sum_index;
  assign write_data = transposed_valid ? transposed_data : sum_data;
  assign write_address = transposed_valid ? transposed_address : sum_address;
  assign pop = write_valid && write_last;

  // Bank requests
  for (genvar bank = 0; bank < 2; bank++) begin : request
    logic write_here;
    logic read_here;

    assign write_here = write_valid && head_bank == 1'(bank);
    assign read_here = read_request && read_bank == 1'(bank);
    assign path_request_valid[bank] = write_here || read_here;
    assign path_request_write[bank] = write_here;
    assign path_request_address[bank] = write_here ? write_address : read_address;
    assign path_request_data[bank] = write_data;
  end

  // Final write of a descriptor
  assign final_request = pop && head_final;
  assign final_bank = head_bank;
  assign final_base = head_base;
  assign final_words = 9'(write_index) + 9'd1;

endmodule
