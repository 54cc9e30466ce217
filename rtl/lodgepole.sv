// Lodgepole-SA compute core
module lodgepole #(
  parameter int ROWS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         start,
  output logic         done,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_pair,
  input  logic [1:0]   fill_half,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic         drain_last,
  output logic [127:0] drain_data,

  input  logic         scan_en,
  // The chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int EDGE_POSITIONS = 2 * ROWS + 8;
  localparam int DESCRIPTOR_BYTES = 8 + EDGE_POSITIONS + 72;

  assign scan_out = 9'd0;

  // Resets
  logic reset;
  logic ring_reset;

  lp_reset_synchronizer core_reset_synchronizer (
    .clk(clk),
    .async_reset_n(rst_n),
    .reset(reset)
  );

  lp_reset_synchronizer ring_reset_synchronizer (
    .clk(ring_clk),
    .async_reset_n(ring_rst_n),
    .reset(ring_reset)
  );

  // Ring and descriptor queue
  logic                          entry_write;
  logic [7:0]                    entry_data;
  logic                          entry_commit;
  logic [2:0]                    ring_occupancy;
  logic                          core_reset_copy;
  logic                          core_busy;
  logic                          core_start_overflow;
  logic [7:0]                    read_stamp;
  logic [7:0]                    bypass_stamp;
  logic                          queue_pop;
  logic                          queue_valid;
  logic [8*DESCRIPTOR_BYTES-1:0] queue_descriptor;

  lp_ring #(
    .ROWS(ROWS)
  ) ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .entry_write(entry_write),
    .entry_data(entry_data),
    .entry_commit(entry_commit),
    .ring_occupancy(ring_occupancy),
    .core_reset_copy(core_reset_copy),
    .core_busy(core_busy),
    .core_start_overflow(core_start_overflow),
    .read_stamp(read_stamp),
    .bypass_stamp(bypass_stamp)
  );

  lp_descriptor_queue #(
    .ROWS(ROWS)
  ) queue (
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .entry_write(entry_write),
    .entry_data(entry_data),
    .entry_commit(entry_commit),
    .ring_occupancy(ring_occupancy),
    .core_reset_copy(core_reset_copy),
    .clk(clk),
    .reset(reset),
    .queue_pop(queue_pop),
    .queue_valid(queue_valid),
    .queue_descriptor(queue_descriptor)
  );

  // Sequencer
  logic                                 done_flag;
  logic [5:0]                           read_valid;
  logic [5:0][7:0]                      read_address;
  logic [EDGE_POSITIONS-1:0][6:0]       issue_select;
  logic                                 issue_stream;
  logic                                 issue_split;
  logic                                 issue_first;
  logic                                 issue_last;
  logic [1:0]                           issue_north_kind;
  logic [2:0]                           issue_north_row;
  logic                                 pass_push;
  logic                                 pass_split;
  logic                                 pass_accumulate;
  logic                                 pass_transpose;
  logic [7:0]                           pass_out_base;
  logic                                 pass_write_bank;
  logic                                 pass_final;
  logic                                 pass_ready;
  logic                                 final_request;
  logic                                 final_bank;
  logic [7:0]                           final_base;
  logic [8:0]                           final_words;
  logic                                 drain_push;
  logic                                 drain_push_bank;
  logic [7:0]                           drain_push_base;
  logic [8:0]                           drain_push_words;
  logic                                 drain_release;
  logic                                 drain_release_bank;

  lp_sequencer #(
    .ROWS(ROWS)
  ) sequencer (
    .clk(clk),
    .reset(reset),
    .start(start),
    .done_flag(done_flag),
    .core_busy(core_busy),
    .core_start_overflow(core_start_overflow),
    .queue_valid(queue_valid),
    .queue_descriptor(queue_descriptor),
    .queue_pop(queue_pop),
    .read_valid(read_valid),
    .read_address(read_address),
    .issue_select(issue_select),
    .issue_stream(issue_stream),
    .issue_split(issue_split),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_north_kind(issue_north_kind),
    .issue_north_row(issue_north_row),
    .pass_push(pass_push),
    .pass_split(pass_split),
    .pass_accumulate(pass_accumulate),
    .pass_transpose(pass_transpose),
    .pass_out_base(pass_out_base),
    .pass_write_bank(pass_write_bank),
    .pass_final(pass_final),
    .pass_ready(pass_ready),
    .final_request(final_request),
    .final_bank(final_bank),
    .final_base(final_base),
    .final_words(final_words),
    .drain_push(drain_push),
    .drain_push_bank(drain_push_bank),
    .drain_push_base(drain_push_base),
    .drain_push_words(drain_push_words),
    .drain_release(drain_release),
    .drain_release_bank(drain_release_bank)
  );

  // Operand banks and fill port
  logic             fill_ready_register;
  logic [5:0]       fill_write_valid;
  logic [5:0][7:0]  fill_write_address;
  logic [5:0][63:0] fill_write_data;
  logic [5:0][63:0] bank_data;

  lp_fill_port fill_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_pair(fill_pair),
    .fill_half(fill_half),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .ready(fill_ready_register),
    .read_valid(read_valid),
    .fill_write_valid(fill_write_valid),
    .fill_write_address(fill_write_address),
    .fill_write_data(fill_write_data)
  );

  lp_operand_banks operand_banks (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_address(read_address),
    .fill_write_valid(fill_write_valid),
    .fill_write_address(fill_write_address),
    .fill_write_data(fill_write_data),
    .bank_data(bank_data)
  );

  // Feed and array
  logic [ROWS-1:0][7:0] west_data;
  logic [ROWS-1:0]      west_valid;
  logic [ROWS-1:0]      west_first;
  logic [ROWS-1:0]      west_last;
  logic [ROWS-1:0][7:0] east_data;
  logic [ROWS-1:0]      east_valid;
  logic [ROWS-1:0]      east_first;
  logic [ROWS-1:0]      east_last;
  logic [7:0][7:0]      north_data;
  logic [7:0][1:0]      north_kind;
  logic [7:0][2:0]      north_row;
  logic                 east_edge_first;
  logic [7:0][31:0]     south_data;
  logic [7:0]           south_valid;
  logic [7:0]           south_last;
  logic                 corner_first;
  logic                 bypass_first;

  lp_feed #(
    .ROWS(ROWS)
  ) feed (
    .clk(clk),
    .reset(reset),
    .issue_select(issue_select),
    .issue_stream(issue_stream),
    .issue_split(issue_split),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_north_kind(issue_north_kind),
    .issue_north_row(issue_north_row),
    .bank_data(bank_data),
    .west_data(west_data),
    .west_valid(west_valid),
    .west_first(west_first),
    .west_last(west_last),
    .east_data(east_data),
    .east_valid(east_valid),
    .east_first(east_first),
    .east_last(east_last),
    .north_data(north_data),
    .north_kind(north_kind),
    .north_row(north_row),
    .east_edge_first(east_edge_first)
  );

  lp_array #(
    .ROWS(ROWS)
  ) array (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .west_data(west_data),
    .west_valid(west_valid),
    .west_first(west_first),
    .west_last(west_last),
    .east_data(east_data),
    .east_valid(east_valid),
    .east_first(east_first),
    .east_last(east_last),
    .north_data(north_data),
    .north_kind(north_kind),
    .north_row(north_row),
    .south_data(south_data),
    .south_valid(south_valid),
    .south_last(south_last),
    .corner_first(corner_first),
    .bypass_first(bypass_first)
  );

  lp_latency_monitor latency_monitor (
    .clk(clk),
    .reset(reset),
    .issue_first(issue_first),
    .corner_first(corner_first),
    .east_edge_first(east_edge_first),
    .bypass_first(bypass_first),
    .publish(done_flag),
    .read_stamp(read_stamp),
    .bypass_stamp(bypass_stamp)
  );

  // Drain path, output banks and drain port
  logic [1:0]        path_request_valid;
  logic [1:0]        path_request_write;
  logic [1:0][7:0]   path_request_address;
  logic [1:0][255:0] path_request_data;
  logic [1:0]        port_request_valid;
  logic [1:0][7:0]   port_request_address;
  logic [1:0][255:0] out_data;
  logic              beat_valid;

  lp_drain drain (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .south_data(south_data),
    .south_valid(south_valid),
    .south_last(south_last),
    .pass_push(pass_push),
    .pass_split(pass_split),
    .pass_accumulate(pass_accumulate),
    .pass_transpose(pass_transpose),
    .pass_out_base(pass_out_base),
    .pass_write_bank(pass_write_bank),
    .pass_final(pass_final),
    .pass_ready(pass_ready),
    .out_data(out_data),
    .path_request_valid(path_request_valid),
    .path_request_write(path_request_write),
    .path_request_address(path_request_address),
    .path_request_data(path_request_data),
    .final_request(final_request),
    .final_bank(final_bank),
    .final_base(final_base),
    .final_words(final_words)
  );

  lp_output_banks output_banks (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .path_request_valid(path_request_valid),
    .path_request_write(path_request_write),
    .path_request_address(path_request_address),
    .path_request_data(path_request_data),
    .port_request_valid(port_request_valid),
    .port_request_address(port_request_address),
    .out_data(out_data)
  );

  lp_drain_port drain_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(drain_push),
    .push_bank(drain_push_bank),
    .push_base(drain_push_base),
    .push_words(drain_push_words),
    .release_bank_valid(drain_release),
    .release_bank(drain_release_bank),
    .port_request_valid(port_request_valid),
    .port_request_address(port_request_address),
    .out_data(out_data),
    .beat_valid(beat_valid),
    .beat_last(drain_last),
    .beat_data(drain_data),
    .drain_ready(drain_ready)
  );

  // Port flags
  // Each falls with its reset pin, through the synchronizer's asynchronous set.
  assign fill_ready = fill_ready_register & ~reset;
  assign drain_valid = beat_valid & ~reset;
  assign done = done_flag & ~reset;

endmodule
