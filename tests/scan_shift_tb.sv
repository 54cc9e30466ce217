// Scan shift through the nine chains of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10.0;
  localparam int CHAINS = 9;
  localparam int CHECKED = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic         start = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_pair = '0;
  logic [1:0]   fill_half = '0;
  logic [7:0]   fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         drain_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;

  wire [7:0]    ring_out_data;
  wire          ring_out_frame;
  wire          done;
  wire          fill_ready;
  wire          drain_valid;
  wire          drain_last;
  wire [127:0]  drain_data;
  wire [8:0]    scan_out;

  lodgepole dut (.*);

  // Both clocks at the scan shift period, the ring clock a quarter period later
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Pseudo-random pattern bit, different for each chain
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] hash;
    hash = (index + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    return hash[31] ^ hash[17];
  endfunction

  int failures = 0;
  int finished = 0;

  // Chains 0 to 7 shift on clk and chain 8 on ring_clk. Each takes its
  // length and the parity of the inversions along it from plusargs. The
  // pattern bit driven before edge n leaves scan_out after edge n + length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire chain_clk = chain == 8 ? ring_clk : clk;
    int length = -1;
    int invert = -1;
    int cycle = 0;

    initial begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert) || length < 1) begin
        $display("SCAN FAIL chain %0d: no +length%0d or +invert%0d", chain, chain, chain);
        $finish;
      end
    end

    always @(negedge chain_clk) begin
      if (cycle >= length && cycle < length + CHECKED) begin
        if (scan_out[chain] !== (pattern(chain, cycle - length) ^ invert[0])) begin
          failures++;
          if (failures <= 20)
            $display("SCAN FAIL chain %0d: scan_out = %b after %0d shifts, expected %b", chain,
                     scan_out[chain], cycle, pattern(chain, cycle - length) ^ invert[0]);
        end
      end
      if (cycle == length + CHECKED)
        finished++;
      scan_in[chain] <= pattern(chain, cycle);
      cycle++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d wrong bits", failures);
    $finish;
  end

endmodule
