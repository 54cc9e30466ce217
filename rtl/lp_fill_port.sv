// Fill port: input register and a buffer of four beats in front of the
// operand banks. The beat at the head is written only in a cycle in which none
// of the banks it writes is read by the array, and it holds back the beats
// behind it. fill_ready is a register, so it falls while the buffer could not
// take the beat that may still be accepted at the edge where it falls.
module lp_fill_port (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             fill_valid,
  input  logic [1:0]       fill_pair,
  input  logic [1:0]       fill_half,
  input  logic [7:0]       fill_addr,
  input  logic [127:0]     fill_data,
  output logic             ready,

  input  logic [5:0]       read_valid,
  output logic [5:0]       fill_write_valid,
  output logic [5:0][7:0]  fill_write_address,
  output logic [5:0][63:0] fill_write_data
);

  localparam int BEAT_BITS = 140;

  // Input register
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic                 accept;

  assign accept = fill_valid && ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat <= {fill_pair, fill_half, fill_addr, fill_data};
  end

  // Buffer
  // A beat for pair 3, or with no half set, is accepted and never stored.
  logic                 push;
  logic                 pop;
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic [2:0]           count_next;
  logic [3:0][BEAT_BITS-1:0] entry;

  assign push = beat_valid && beat[139:138] != 2'd3 && beat[137:136] != 2'd0;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_register;

    lp_clock_gate entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(index)),
      .reset(reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= beat;
    end

    assign entry[index] = entry_register;
  end

  // Head
  logic [BEAT_BITS-1:0] head;
  logic [1:0]           head_pair;
  logic [1:0]           head_half;
  logic [5:0]           head_banks;

  assign head = entry[read_pointer];
  assign head_pair = head[139:138];
  assign head_half = head[137:136];

  always_comb begin
    case (head_pair)
      2'd0: head_banks = {4'b0000, head_half};
      2'd1: head_banks = {2'b00, head_half, 2'b00};
      default: head_banks = {head_half, 4'b0000};
    endcase
  end

  assign pop = count != 3'd0 && (head_banks & read_valid) == 6'd0;

  for (genvar bank = 0; bank < 6; bank++) begin : g_write
    assign fill_write_valid[bank] = pop && head_banks[bank];
    assign fill_write_address[bank] = head[135:128];
    assign fill_write_data[bank] = bank % 2 == 0 ? head[63:0] : head[127:64];
  end

  // Pointers and ready
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      ready <= count_next + {2'd0, accept} <= 3'd3;
    end
  end

endmodule
