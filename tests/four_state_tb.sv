// Four-state run of the RTL: no control output is unknown after reset
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RESET_PULSE = 40.0;
  localparam int CORE_CYCLES = 300;
  localparam int RING_CYCLES = 70;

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
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;

  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         done;
  logic         fill_ready;
  logic         drain_valid;
  logic         drain_last;
  logic [127:0] drain_data;
  logic [8:0]   scan_out;

  lodgepole dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Checks, on the falling edge of each output's own clock
  bit checking = 1'b0;
  int core_checked = 0;
  int ring_checked = 0;
  int failures = 0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= 20)
      $display("FOUR-STATE FAIL %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk)
    if (checking) begin
      if ($isunknown(fill_ready)) report("fill_ready", $sformatf("%b", fill_ready));
      if ($isunknown(drain_valid)) report("drain_valid", $sformatf("%b", drain_valid));
      if ($isunknown(drain_last)) report("drain_last", $sformatf("%b", drain_last));
      if ($isunknown(done)) report("done", $sformatf("%b", done));
      core_checked++;
    end

  always @(negedge ring_clk)
    if (checking) begin
      if ($isunknown(ring_out_frame)) report("ring_out_frame", $sformatf("%b", ring_out_frame));
      else if (ring_out_frame && $isunknown(ring_out_data)) report("ring_out_data", $sformatf("%b", ring_out_data));
      ring_checked++;
    end

  // Both resets for 40 ns, above the 32 ns minimum, then idle inputs.
  // +no_reset leaves the reset pins high, to see the check fail.
  initial begin
    #(3 * CORE_PERIOD + 0.1);
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #RESET_PULSE;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      #RESET_PULSE;
    end

    checking = 1'b1;
    wait (core_checked >= CORE_CYCLES && ring_checked >= RING_CYCLES);
    checking = 1'b0;

    $display("four-state: %0d core and %0d ring cycles checked after reset", core_checked, ring_checked);
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d unknown output samples", failures);
    $finish;
  end

endmodule
