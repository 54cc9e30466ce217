// Two output banks (O0, O1) with request and read registers at the macro
// pins. The drain path and the drain port never request one bank in the same
// cycle, so the request mux only picks the path when it requests. The read
// registers are gated like the operand banks' and hold their word until the
// next read of their bank.
module lp_output_banks (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [1:0]        path_request_valid,
  input  logic [1:0]        path_request_write,
  input  logic [1:0][7:0]   path_request_address,
  input  logic [1:0][255:0] path_request_data,

  input  logic [1:0]        port_request_valid,
  input  logic [1:0][7:0]   port_request_address,

  output logic [1:0][255:0] out_data
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         request_enable;
    logic         request_write;
    logic [7:0]   request_address;
    logic [255:0] request_data;
    logic         read_done;
    logic         read_clk;
    logic [255:0] macro_data;
    logic [255:0] read_register;

    // Request register
    always_ff @(posedge clk) begin
      if (reset) begin
        request_enable <= 1'b0;
        request_write <= 1'b0;
        read_done <= 1'b0;
      end else begin
        request_enable <= path_request_valid[bank] || port_request_valid[bank];
        request_write <= path_request_valid[bank] && path_request_write[bank];
        read_done <= request_enable && !request_write;
      end
    end

    always_ff @(posedge clk) begin
      request_address <= path_request_valid[bank] ? path_request_address[bank] : port_request_address[bank];
      request_data <= path_request_data[bank];
    end

    lp_sram_256x256 memory (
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

    assign out_data[bank] = read_register;
  end

endmodule
