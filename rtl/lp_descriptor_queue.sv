// Four-entry descriptor queue from the ring clock to the core clock. The ring shifts a frame's payload
// into the entry at the write pointer and commits it at the frame end, and the core reads the entry at
// the read pointer. Each domain holds both Gray pointers at zero while either reset is asserted, and
// reads the other domain's pointer one register after its copy of that domain's reset.
module lp_descriptor_queue #(
  parameter int ROWS = 4,
  localparam int EDGE_POSITIONS = 2 * ROWS + 8,
  localparam int DESCRIPTOR_BYTES = 8 + EDGE_POSITIONS + 72
) (
  input  logic                          scan_en,

  input  logic                          ring_clk,
  input  logic                          ring_reset,
  input  logic                          entry_write,
  input  logic [7:0]                    entry_data,
  input  logic                          entry_commit,
  output logic [2:0]                    ring_occupancy,
  output logic                          core_reset_copy,

  input  logic                          clk,
  input  logic                          reset,
  input  logic                          queue_pop,
  output logic                          queue_valid,
  output logic [8*DESCRIPTOR_BYTES-1:0] queue_descriptor
);

  localparam int ENTRIES = 4;

  logic [2:0] write_gray;
  logic [2:0] read_gray;

  // Reset copies
  logic ring_reset_copy;

  lp_synchronizer core_reset_synchronizer (
    .clk(ring_clk),
    .data_in(reset),
    .data_out(core_reset_copy)
  );

  lp_synchronizer ring_reset_synchronizer (
    .clk(clk),
    .data_in(ring_reset),
    .data_out(ring_reset_copy)
  );

  // Ring side pointers
  logic       ring_hold;
  logic [2:0] read_gray_synchronized;
  logic [2:0] read_gray_ring;
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] read_pointer_ring;

  assign ring_hold = ring_reset | core_reset_copy;

  lp_synchronizer #(
    .WIDTH(3)
  ) read_pointer_synchronizer (
    .clk(ring_clk),
    .data_in(read_gray),
    .data_out(read_gray_synchronized)
  );

  assign write_pointer = {write_gray[2], ^write_gray[2:1], ^write_gray};
  assign write_pointer_next = write_pointer + 3'd1;
  assign read_pointer_ring = {read_gray_ring[2], ^read_gray_ring[2:1], ^read_gray_ring};

  always_ff @(posedge ring_clk) begin
    if (ring_hold) begin
      write_gray <= 3'd0;
      read_gray_ring <= 3'd0;
    end else begin
      if (entry_commit) begin
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      read_gray_ring <= read_gray_synchronized;
    end
  end

  // The read pointer can arrive partly cleared in the first cycle of the core reset copy, so the count
  // is forced to zero while the copy is asserted
  assign ring_occupancy = core_reset_copy ? 3'd0 : write_pointer - read_pointer_ring;

  // Entries
  // Each entry is a shift register of DESCRIPTOR_BYTES bytes, and byte 0 reaches the bottom with the
  // last payload byte. Every stage stores its byte inverted, because the kit's flip-flops have only an
  // inverted output and a plain shift register would need an inverter on every bit. The read mux
  // restores the polarity. The gates ignore the ring reset, because shifting an entry during a reset
  // could change a descriptor that the core is still taking.
  logic [ENTRIES-1:0][8*DESCRIPTOR_BYTES-1:0] entry;
  logic [ENTRIES-1:0]                         entry_enable;

  assign entry_enable = entry_write ? 4'b0001 << write_pointer[1:0] : 4'b0000;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : entries
    logic                          entry_clock;
    logic [8*DESCRIPTOR_BYTES-1:0] entry_bytes;

    lp_clock_gate gate (
      .clk(ring_clk),
      .enable(entry_enable[slot]),
      .reset(1'b0),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_bytes <= ~{entry_data, entry_bytes[8*DESCRIPTOR_BYTES-1:8]};
    end

    assign entry[slot] = entry_bytes;
  end

  // Core side pointers
  logic                  hold;
  logic [2:0]            write_gray_synchronized;
  logic [2:0]            write_gray_core;
  logic [2:0]            read_pointer;
  logic [2:0]            read_pointer_next;
  logic [2:0]            read_gray_next;
  logic [ENTRIES-1:0]    read_select;
  logic                  queue_valid_register;

  assign hold = reset | ring_reset_copy;

  lp_synchronizer #(
    .WIDTH(3)
  ) write_pointer_synchronizer (
    .clk(clk),
    .data_in(write_gray),
    .data_out(write_gray_synchronized)
  );

  assign read_pointer = {read_gray[2], ^read_gray[2:1], ^read_gray};
  assign read_pointer_next = read_pointer + {2'd0, queue_pop};
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  always_ff @(posedge clk) begin
    if (hold) begin
      read_gray <= 3'd0;
      write_gray_core <= 3'd0;
      read_select <= 4'b0001;
      queue_valid_register <= 1'b0;
    end else begin
      read_gray <= read_gray_next;
      write_gray_core <= write_gray_synchronized;
      read_select <= 4'b0001 << read_pointer_next[1:0];
      queue_valid_register <= write_gray_core != read_gray_next;
    end
  end

  // The register is a cycle behind the ring reset copy, so the copy also masks it directly
  assign queue_valid = queue_valid_register & ~ring_reset_copy;

  // Read mux
  // Byte i has been inverted DESCRIPTOR_BYTES - i times when its entry is committed
  function automatic logic [8*DESCRIPTOR_BYTES-1:0] inverted_bytes();
    for (int position = 0; position < DESCRIPTOR_BYTES; position++) begin
      inverted_bytes[8*position +: 8] = (DESCRIPTOR_BYTES - position) % 2 == 1 ? 8'hFF : 8'h00;
    end
  endfunction

  localparam logic [8*DESCRIPTOR_BYTES-1:0] INVERTED_BYTES = inverted_bytes();

  logic [8*DESCRIPTOR_BYTES-1:0] selected;

  always_comb begin
    selected = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      selected = selected | (entry[index] & {8*DESCRIPTOR_BYTES{read_select[index]}});
    end
  end

  assign queue_descriptor = selected ^ INVERTED_BYTES;

endmodule
