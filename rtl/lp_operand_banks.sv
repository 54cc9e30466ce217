// Six operand banks (A0 to A3, W0, W1) with request and read registers at the
// macro pins. An array read always wins the request register, and the fill
// port offers a write only to banks that are not read in that cycle. Each read
// register group has its own clock gate, open only in the cycle after a read,
// because the macro drives X on its output after a cycle without one.
module lp_operand_banks (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [5:0]       read_valid,
  input  logic [5:0][7:0]  read_address,

  input  logic [5:0]       fill_write_valid,
  input  logic [5:0][7:0]  fill_write_address,
  input  logic [5:0][63:0] fill_write_data,

  output logic [5:0][63:0] bank_data
);

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic        request_enable;
    logic        request_write;
    logic [7:0]  request_address;
    logic [63:0] request_data;
    logic        read_done;
    logic        read_clk;
    logic [63:0] macro_data;
    logic [63:0] read_register;

    // Request register
    always_ff @(posedge clk) begin
      if (reset) begin
        request_enable <= 1'b0;
        request_write <= 1'b0;
        read_done <= 1'b0;
      end else begin
        request_enable <= read_valid[bank] || fill_write_valid[bank];
        request_write <= fill_write_valid[bank] && !read_valid[bank];
        read_done <= request_enable && !request_write;
      end
    end

    always_ff @(posedge clk) begin
      request_address <= read_valid[bank] ? read_address[bank] : fill_write_address[bank];
      request_data <= fill_write_data[bank];
    end

    lp_sram_256x64 memory (
      .clk(clk),
      .chip_enable(request_enable),
      .write_enable(request_write),
      .address(request_address),
      .write_data(request_data),
      .read_data(macro_data)
    );

    // Read register
    lp_clock_gate read_gate (
      .clk(clk),
      .enable(read_done),
      .reset(reset),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= macro_data;
    end

    assign bank_data[bank] = read_register;
  end

endmodule
