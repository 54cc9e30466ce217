// Descriptor runs. When a start grant is held and the queue shows a
// descriptor, we copy it and walk its chain of passes (fx, fy, g), and within
// each pass its preload steps and vectors (x, y), one step a cycle, with idle
// steps between passes. A step drives the address generators and the bank
// requests in one cycle and the issue bundle for the feed at the next edge.
// The sequencer also keeps the start grants, the output bank states and done.
module lp_sequencer #(
  parameter int ROWS = 4,
  localparam int EDGE_POSITIONS = 2 * ROWS + 8,
  localparam int DESCRIPTOR_BYTES = 8 + EDGE_POSITIONS + 72
) (
  input  logic                               clk,
  input  logic                               reset,

  input  logic                               start,
  output logic                               done_flag,
  output logic                               core_busy,
  output logic                               core_start_overflow,

  input  logic                               queue_valid,
  // Reserved bits and bytes of the descriptor are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*DESCRIPTOR_BYTES-1:0]      queue_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               queue_pop,

  output logic [5:0]                         read_valid,
  output logic [5:0][7:0]                    read_address,

  output logic [EDGE_POSITIONS-1:0][6:0]     issue_select,
  output logic                               issue_stream,
  output logic                               issue_split,
  output logic                               issue_first,
  output logic                               issue_last,
  output logic [1:0]                         issue_north_kind,
  output logic [2:0]                         issue_north_row,

  output logic                               pass_push,
  output logic                               pass_split,
  output logic                               pass_accumulate,
  output logic                               pass_transpose,
  output logic [7:0]                         pass_out_base,
  output logic                               pass_write_bank,
  output logic                               pass_final,
  input  logic                               pass_ready,

  input  logic                               final_request,
  input  logic                               final_bank,
  input  logic [7:0]                         final_base,
  input  logic [8:0]                         final_words,

  output logic                               drain_push,
  output logic                               drain_push_bank,
  output logic [7:0]                         drain_push_base,
  output logic [8:0]                         drain_push_words,
  input  logic                               drain_release,
  input  logic                               drain_release_bank
);

  localparam int GENERATOR_BYTE = 8 + EDGE_POSITIONS;
  localparam logic [2:0] LAST_ROW = 3'(ROWS - 1);
  localparam logic [2:0] SPLIT_LAST_PRELOAD = 3'(ROWS + 2);
  localparam logic [2:0] OS_LAST_GAP = 3'(ROWS + 1);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    PRELOAD,
    STREAM,
    GAP
  } phase_t;

  typedef enum logic [1:0] {
    FREE,
    WRITTEN,
    FINAL,
    DRAIN
  } bank_state_t;

  // Descriptor fields in the queue
  logic [1:0] load_mode;
  logic       load_transpose;

  assign load_mode = queue_descriptor[1:0];
  assign load_transpose = queue_descriptor[2];

  // Idle steps after the stream
  // An OS pass of one vector gets one more idle step. Without it the next pass
  // of the chain reads its first partial sum from the bank in the cycle of this
  // pass's last write there.
  logic [2:0] load_gap;

  always_comb begin
    if (load_mode != 2'd1) begin
      load_gap = 3'd0;
    end else if (queue_descriptor[23:8] == 16'd0) begin
      load_gap = OS_LAST_GAP + 3'd1;
    end else begin
      load_gap = OS_LAST_GAP;
    end
  end

  // Start grants
  logic       start_sampled;
  logic [3:0] grants;
  logic       grant_add;
  logic       take;

  assign grant_add = start_sampled && grants != 4'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_sampled <= 1'b0;
      grants <= 4'd0;
      core_start_overflow <= 1'b0;
    end else begin
      start_sampled <= start;
      if (grant_add && !take) begin
        grants <= grants + 4'd1;
      end else if (take && !grant_add) begin
        grants <= grants - 4'd1;
      end
      if (start_sampled && grants == 4'd15) begin
        core_start_overflow <= 1'b1;
      end
    end
  end

  // Descriptor copy
  logic                                 os;
  logic                                 split;
  logic                                 transpose;
  logic [7:0]                           last_x;
  logic [7:0]                           last_y;
  logic [7:0]                           last_fx;
  logic [7:0]                           last_fy;
  logic [7:0]                           last_group;
  logic [7:0]                           out_base;
  logic [2:0]                           last_gap;
  logic [EDGE_POSITIONS-1:0][2:0]       lane_offset;
  logic [EDGE_POSITIONS-1:0][2:0]       source;

  always_ff @(posedge clk) begin
    if (take) begin
      os <= load_mode == 2'd1;
      split <= load_mode == 2'd3;
      transpose <= load_transpose;
      last_x <= queue_descriptor[15:8];
      last_y <= queue_descriptor[23:16];
      last_fx <= queue_descriptor[31:24];
      last_fy <= queue_descriptor[39:32];
      last_group <= queue_descriptor[47:40];
      out_base <= queue_descriptor[55:48];
      last_gap <= load_gap;
    end
  end

  for (genvar position = 0; position < EDGE_POSITIONS; position++) begin : g_edge_map
    always_ff @(posedge clk) begin
      if (take) begin
        lane_offset[position] <= queue_descriptor[8*(8+position) +: 3];
        source[position] <= queue_descriptor[8*(8+position)+3 +: 3];
      end
    end
  end

  // Step state
  // The compare flags of a step are registered with the step, from the next
  // counter values, so that the generators' adders have the cycle to
  // themselves. Each generator keeps its own copy of the flags it needs.
  phase_t      phase;
  phase_t      phase_next;
  logic [2:0]  preload_row;
  logic [2:0]  preload_row_next;
  logic [7:0]  x;
  logic [7:0]  x_next;
  logic [7:0]  y;
  logic [7:0]  y_next;
  logic [2:0]  gap;
  logic [2:0]  gap_next;
  logic [7:0]  fx;
  logic [7:0]  fx_next;
  logic [7:0]  fy;
  logic [7:0]  fy_next;
  logic [7:0]  group;
  logic [7:0]  group_next;
  logic        first_pass;
  logic        first_pass_next;
  logic        pass_begins;
  logic        pass_is_final;
  logic        pass_adds;
  logic        pass_bank;
  logic        next_write_bank;
  bank_state_t bank_state [2];

  logic preload_step;
  logic stream_step;
  logic preload_done;
  logic x_last;
  logic y_last;
  logic fx_last;
  logic fy_last;
  logic group_last;
  logic gap_end;
  logic token_step;
  logic may_take;
  logic may_start;
  logic bank_usable;
  logic start_pass;
  logic chain_ends;

  assign chain_ends = fx_last && fy_last && group_last;
  assign token_step = phase == GAP && os && gap == 3'd1;

  assign may_take = phase == IDLE || (phase == GAP && gap_end && pass_is_final);
  assign take = may_take && grants != 4'd0 && queue_valid;

  assign bank_usable = bank_state[next_write_bank] == FREE || bank_state[next_write_bank] == WRITTEN;
  assign may_start = phase == WAIT || (phase == GAP && gap_end && !pass_is_final);
  assign start_pass = may_start && pass_ready && bank_usable;

  // Next step
  // In split mode the east operands skip the skew of columns 0 to 3, so they
  // would reach rows 1 and below of columns 4 to 7 ahead of the preload bytes.
  // The stream waits three idle steps after the preload to avoid that.
  always_comb begin
    phase_next = phase;
    preload_row_next = preload_row;
    x_next = x;
    y_next = y;
    gap_next = gap;
    fx_next = fx;
    fy_next = fy;
    group_next = group;
    first_pass_next = first_pass;
    if (take) begin
      phase_next = WAIT;
      fx_next = 8'd0;
      fy_next = 8'd0;
      group_next = 8'd0;
      first_pass_next = 1'b1;
    end else if (start_pass) begin
      if (os) begin
        phase_next = STREAM;
      end else begin
        phase_next = PRELOAD;
      end
      preload_row_next = 3'd0;
      x_next = 8'd0;
      y_next = 8'd0;
    end else begin
      case (phase)
        PRELOAD: begin
          if (preload_done) begin
            phase_next = STREAM;
          end else begin
            preload_row_next = preload_row + 3'd1;
          end
        end
        STREAM: begin
          if (x_last) begin
            x_next = 8'd0;
            y_next = y + 8'd1;
          end else begin
            x_next = x + 8'd1;
          end
          if (x_last && y_last) begin
            phase_next = GAP;
            gap_next = 3'd0;
            first_pass_next = 1'b0;
            fx_next = fx_last ? 8'd0 : fx + 8'd1;
            if (fx_last) begin
              fy_next = fy_last ? 8'd0 : fy + 8'd1;
            end
            if (fx_last && fy_last) begin
              group_next = group + 8'd1;
            end
          end
        end
        GAP: begin
          if (gap_end && pass_is_final) begin
            phase_next = IDLE;
          end else if (gap_end) begin
            phase_next = WAIT;
          end else begin
            gap_next = gap + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Flags of the next step
  // The pass counts are compared with the incoming descriptor at a take,
  // because a pass can start in the cycle after it.
  logic       preload_step_next;
  logic       stream_step_next;
  logic       preload_last_next;
  logic       x_last_next;
  logic       y_last_next;
  logic       fx_last_next;
  logic       fy_last_next;
  logic       group_last_next;
  logic       row_end_next;
  logic       phase_end_next;
  logic [7:0] last_fx_next;
  logic [7:0] last_fy_next;
  logic [7:0] last_group_next;

  assign last_fx_next = take ? queue_descriptor[31:24] : last_fx;
  assign last_fy_next = take ? queue_descriptor[39:32] : last_fy;
  assign last_group_next = take ? queue_descriptor[47:40] : last_group;

  assign preload_step_next = phase_next == PRELOAD && preload_row_next <= LAST_ROW;
  assign stream_step_next = phase_next == STREAM;
  assign preload_last_next = preload_row_next == LAST_ROW;
  assign x_last_next = x_next == last_x;
  assign y_last_next = y_next == last_y;
  assign fx_last_next = fx_next == last_fx_next;
  assign fy_last_next = fy_next == last_fy_next;
  assign group_last_next = group_next == last_group_next;
  assign row_end_next = stream_step_next && x_last_next;
  assign phase_end_next = preload_step_next ? preload_last_next : stream_step_next && x_last_next && y_last_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      preload_row <= 3'd0;
      x <= 8'd0;
      y <= 8'd0;
      gap <= 3'd0;
      fx <= 8'd0;
      fy <= 8'd0;
      group <= 8'd0;
      first_pass <= 1'b0;
      preload_step <= 1'b0;
      stream_step <= 1'b0;
      preload_done <= 1'b0;
      x_last <= 1'b0;
      y_last <= 1'b0;
      fx_last <= 1'b0;
      fy_last <= 1'b0;
      group_last <= 1'b0;
      gap_end <= 1'b0;
    end else begin
      phase <= phase_next;
      preload_row <= preload_row_next;
      x <= x_next;
      y <= y_next;
      gap <= gap_next;
      fx <= fx_next;
      fy <= fy_next;
      group <= group_next;
      first_pass <= first_pass_next;
      preload_step <= preload_step_next;
      stream_step <= stream_step_next;
      preload_done <= preload_row_next == (split ? SPLIT_LAST_PRELOAD : LAST_ROW);
      x_last <= x_last_next;
      y_last <= y_last_next;
      fx_last <= fx_last_next;
      fy_last <= fy_last_next;
      group_last <= group_last_next;
      gap_end <= gap_next == last_gap;
    end
  end

  // Pass start
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_begins <= 1'b0;
      pass_is_final <= 1'b0;
      pass_adds <= 1'b0;
      pass_bank <= 1'b0;
      next_write_bank <= 1'b0;
    end else begin
      pass_begins <= start_pass;
      if (start_pass) begin
        pass_is_final <= chain_ends;
        pass_adds <= !first_pass;
        pass_bank <= next_write_bank;
        next_write_bank <= !next_write_bank;
      end
    end
  end

  // Output bank states
  // A final pass frees the other bank, whose partial sums it reads. The next
  // writer of that bank is a later pass, so its writes come after those reads.
  logic final_pending;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_state[bank] <= FREE;
      end else if (start_pass && next_write_bank == 1'(bank) && chain_ends) begin
        bank_state[bank] <= FINAL;
      end else if (start_pass && next_write_bank == 1'(bank)) begin
        bank_state[bank] <= WRITTEN;
      end else if (start_pass && chain_ends && bank_state[bank] == WRITTEN) begin
        bank_state[bank] <= FREE;
      end else if (final_pending && drain_push_bank == 1'(bank)) begin
        bank_state[bank] <= DRAIN;
      end else if (drain_release && drain_release_bank == 1'(bank)) begin
        bank_state[bank] <= FREE;
      end
    end
  end

  // Address generators
  logic [5:0]        generator_read;
  logic [5:0][10:0]  generator_address;

  for (genvar bank = 0; bank < 6; bank++) begin : g_generator
    localparam int FIELD = 8 * (GENERATOR_BYTE + 12 * bank);

    logic [4:0][10:0] load_stride;

    for (genvar level = 0; level < 5; level++) begin : g_stride
      assign load_stride[level] = queue_descriptor[FIELD + 16 * (level + 1) +: 11];
    end

    lp_address_generator generator (
      .clk(clk),
      .reset(reset),
      .load(take),
      .load_role(queue_descriptor[FIELD + 12 +: 2]),
      .load_base(queue_descriptor[FIELD +: 11]),
      .load_stride(load_stride),
      .next_preload_step(preload_step_next),
      .next_stream_step(stream_step_next),
      .next_row_end(row_end_next),
      .next_phase_end(phase_end_next),
      .next_fx_last(fx_last_next),
      .next_fy_last(fy_last_next),
      .read(generator_read[bank]),
      .address(generator_address[bank])
    );

    assign read_valid[bank] = generator_read[bank];
    assign read_address[bank] = generator_address[bank][10:3];
  end

  // Crossbar selects
  // A position takes 0 when its source is 6 or 7, or when its bank is not read
  // in this step by the phase that uses the position.
  logic [7:0]                        source_read;
  logic [7:0][2:0]                   source_lane;
  logic [EDGE_POSITIONS-1:0][6:0]    select;
  logic                              north_phase;

  assign source_read = {2'b00, generator_read};
  assign north_phase = os ? stream_step : preload_step;

  for (genvar bank = 0; bank < 8; bank++) begin : g_source_lane
    if (bank < 6) begin : g_bank
      assign source_lane[bank] = generator_address[bank][2:0];
    end else begin : g_none
      assign source_lane[bank] = 3'd0;
    end
  end

  for (genvar position = 0; position < EDGE_POSITIONS; position++) begin : g_select
    logic phase_used;

    if (position >= 2 * ROWS) begin : g_north
      assign phase_used = north_phase;
    end else begin : g_row
      assign phase_used = stream_step;
    end

    assign select[position][6] = !(phase_used && source_read[source[position]]);
    assign select[position][5:3] = source[position];
    assign select[position][2:0] = source_lane[source[position]] + lane_offset[position];
  end

  // Issue bundle
  always_ff @(posedge clk) begin
    issue_select <= select;
    issue_north_row <= preload_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_stream <= 1'b0;
      issue_split <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_north_kind <= 2'd0;
    end else begin
      issue_stream <= stream_step;
      issue_split <= stream_step && split;
      issue_first <= stream_step && x == 8'd0 && y == 8'd0;
      issue_last <= stream_step && x_last && y_last;
      if (preload_step) begin
        issue_north_kind <= 2'd1;
      end else if (stream_step && os) begin
        issue_north_kind <= 2'd2;
      end else if (token_step) begin
        issue_north_kind <= 2'd3;
      end else begin
        issue_north_kind <= 2'd0;
      end
    end
  end

  // Pass record, pushed with the first step of the pass
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_push <= 1'b0;
    end else begin
      pass_push <= pass_begins;
    end
  end

  always_ff @(posedge clk) begin
    pass_split <= split;
    pass_accumulate <= pass_adds;
    pass_transpose <= pass_is_final && transpose;
    pass_out_base <= out_base;
    pass_write_bank <= pass_bank;
    pass_final <= pass_is_final;
  end

  // Queue pop, one cycle after the copy
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_pop <= 1'b0;
    end else begin
      queue_pop <= take;
    end
  end

  // Done and the drain push
  // The last write reaches the bank two edges after final_request, so done
  // and the bank's hand-over to the drain port wait for the second register.
  always_ff @(posedge clk) begin
    if (reset) begin
      final_pending <= 1'b0;
      done_flag <= 1'b0;
    end else begin
      final_pending <= final_request;
      done_flag <= final_pending;
    end
  end

  always_ff @(posedge clk) begin
    drain_push_bank <= final_bank;
    drain_push_base <= final_base;
    drain_push_words <= final_words;
  end

  assign drain_push = final_pending;

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= phase != IDLE || bank_state[0][1] || bank_state[1][1] || grants != 4'd0;
    end
  end

endmodule
