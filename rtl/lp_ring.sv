// Configuration ring stop. Every byte passes through one register on its way to the next core, and the
// hop byte and the bytes of a status reply are replaced on the way. A frame begins only where the strobe
// rises. The payload of a descriptor frame is shifted into the queue entry at the write pointer, and the
// entry is committed when the frame ends with exactly one descriptor and no core reset seen during it.
module lp_ring #(
  parameter int ROWS = 4,
  localparam int EDGE_POSITIONS = 2 * ROWS + 8,
  localparam int DESCRIPTOR_BYTES = 8 + EDGE_POSITIONS + 72
) (
  input  logic       ring_clk,
  input  logic       ring_reset,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,

  output logic       entry_write,
  output logic [7:0] entry_data,
  output logic       entry_commit,
  input  logic [2:0] ring_occupancy,
  input  logic       core_reset_copy,

  input  logic       core_busy,
  input  logic       core_start_overflow,
  input  logic [7:0] read_stamp,
  input  logic [7:0] bypass_stamp
);

  localparam int COUNT_BITS = $clog2(DESCRIPTOR_BYTES + 2);
  localparam logic [COUNT_BITS-1:0] DESCRIPTOR_COUNT = COUNT_BITS'(DESCRIPTOR_BYTES);

  typedef enum logic [1:0] {
    IDLE,
    COMMAND,
    PAYLOAD
  } stage_t;

  stage_t                stage;
  logic                  taken;
  logic                  broadcast;
  logic                  had_room;
  logic                  core_reset_seen;
  logic                  descriptor_frame;
  logic                  status_frame;
  logic [COUNT_BITS-1:0] payload_count;
  logic                  queue_full;
  logic                  frame_dropped;
  logic                  bad_command;

  // Ring register
  // The strobe register has no reset so that a core leaving reset in mid-frame sees no rising strobe
  // and ignores the rest of that frame.
  logic [7:0] ring_byte;
  logic       ring_strobe;
  logic [7:0] hop_byte;
  logic [7:0] status_byte;
  logic       frame_start;
  logic       command_byte;
  logic       payload_byte;

  assign frame_start = ring_in_frame & ~ring_strobe;
  assign command_byte = ring_in_frame && stage == COMMAND;
  assign payload_byte = ring_in_frame && stage == PAYLOAD;

  always_comb begin
    if (ring_in_data[7]) begin
      hop_byte = ring_in_data;
    end else if (ring_in_data[6:0] == 7'd0) begin
      hop_byte = 8'h80;
    end else begin
      hop_byte = ring_in_data - 8'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      ring_byte <= hop_byte;
    end else if (status_frame && stage == PAYLOAD) begin
      ring_byte <= status_byte;
    end else begin
      ring_byte <= ring_in_data;
    end
    ring_strobe <= ring_in_frame;
  end

  // A frame cut by the ring reset is not forwarded at all, so the next core never sees a strobe rise in
  // the middle of it and takes a payload byte for a hop byte.
  logic forward;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      forward <= 1'b0;
    end else if (!ring_in_frame || frame_start) begin
      forward <= 1'b1;
    end
  end

  assign ring_out_data = ring_byte;
  assign ring_out_frame = ring_strobe & forward & ~ring_reset;

  // Frame parser
  always_ff @(posedge ring_clk) begin
    if (ring_reset || !ring_in_frame) begin
      stage <= IDLE;
    end else if (frame_start) begin
      stage <= COMMAND;
    end else if (stage == COMMAND) begin
      stage <= PAYLOAD;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      taken <= ring_in_data == 8'h00 || ring_in_data == 8'hFF;
      broadcast <= ring_in_data == 8'hFF;
      had_room <= !ring_occupancy[2];
      core_reset_seen <= core_reset_copy;
    end else begin
      core_reset_seen <= core_reset_seen | core_reset_copy;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (stage == COMMAND) begin
      descriptor_frame <= taken && ring_in_data == 8'h01;
      status_frame <= taken && !broadcast && ring_in_data == 8'h02;
      payload_count <= '0;
    end else if (payload_byte && !(&payload_count)) begin
      payload_count <= payload_count + 1'b1;
    end
  end

  // Queue writes
  logic frame_end;
  logic frame_good;

  assign frame_end = !ring_in_frame && stage == PAYLOAD;
  assign frame_good = payload_count == DESCRIPTOR_COUNT && !core_reset_seen && !core_reset_copy;
  assign entry_commit = frame_end && descriptor_frame && had_room && frame_good;
  assign entry_data = ring_byte;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= payload_byte && descriptor_frame && had_room && !core_reset_seen && !core_reset_copy
                     && payload_count < DESCRIPTOR_COUNT;
    end
  end

  // Error bits
  logic clear_command;
  logic unknown_command;

  assign clear_command = command_byte && taken && ring_in_data == 8'h03;
  assign unknown_command = command_byte && taken && (ring_in_data == 8'h00 || ring_in_data > 8'h03);

  always_ff @(posedge ring_clk) begin
    if (ring_reset || clear_command) begin
      queue_full <= 1'b0;
      frame_dropped <= 1'b0;
      bad_command <= 1'b0;
    end else begin
      if (frame_end && descriptor_frame && !had_room) begin
        queue_full <= 1'b1;
      end
      if (frame_end && descriptor_frame && !frame_good) begin
        frame_dropped <= 1'b1;
      end
      if (unknown_command) begin
        bad_command <= 1'b1;
      end
    end
  end

  // Core status
  // The stamps are sampled only while the synchronized busy bit is low, which is the qualifier of
  // their crossing. They hold still while the core runs.
  logic busy_synchronized;
  logic start_overflow_synchronized;
  logic [7:0] read_stamp_ring;
  logic [7:0] bypass_stamp_ring;

  lp_synchronizer #(
    .WIDTH(2)
  ) status_synchronizer (
    .clk(ring_clk),
    .data_in({core_busy, core_start_overflow}),
    .data_out({busy_synchronized, start_overflow_synchronized})
  );

  always_ff @(posedge ring_clk) begin
    if (!busy_synchronized) begin
      read_stamp_ring <= read_stamp;
      bypass_stamp_ring <= bypass_stamp;
    end
  end

  // Status bytes
  always_comb begin
    case (payload_count)
      0: status_byte = {3'd0, busy_synchronized, 1'b0, ring_occupancy};
      1: status_byte = {4'd0, start_overflow_synchronized, bad_command, frame_dropped, queue_full};
      2: status_byte = 8'(ROWS);
      3: status_byte = read_stamp_ring;
      4: status_byte = bypass_stamp_ring;
      default: status_byte = 8'd0;
    endcase
  end

endmodule
