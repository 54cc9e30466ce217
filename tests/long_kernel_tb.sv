// Long kernel testbench: replays tests/cases/long_kernel on the lodgepole top
`timescale 1ns/1ps

module long_kernel_tb;

  localparam string CASE_FOLDER = "tests/cases/long_kernel/";
  localparam int MAX_FILL = 1024;
  localparam int MAX_RING = 1024;
  localparam int MAX_BEATS = 256;
  localparam real RESET_LOW_NS = 40.0;
  localparam real WATCHDOG_NS = 20000.0;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         start = 1'b0;
  logic         done;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [1:0]   fill_pair = 2'd0;
  logic [1:0]   fill_half = 2'd0;
  logic [7:0]   fill_addr = 8'd0;
  logic [127:0] fill_data = '0;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic         drain_last;
  logic [127:0] drain_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  lodgepole dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .start(start),
    .done(done),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_pair(fill_pair),
    .fill_half(fill_half),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_last(drain_last),
    .drain_data(drain_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real clk_period = 0.889;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  longint clk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Only the first failure is printed, because $finish lets the other processes of this time step run on.
  bit failed = 1'b0;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (%0.3f ns, clk cycle %0d)", message, $realtime, clk_cycle);
    failed = 1'b1;
    $finish;
  endtask

  // Case files
  logic [31:0]  meta [8];
  logic [143:0] fill_image [MAX_FILL];
  logic [11:0]  ring_image [MAX_RING];
  logic [11:0]  ring_out_image [MAX_RING];
  logic [128:0] expected_image [MAX_BEATS];

  task automatic load_case();
    $readmemh({CASE_FOLDER, "meta.hex"}, meta);
    if (meta[0] > MAX_FILL || meta[1] > MAX_RING || meta[3] > MAX_BEATS)
      fail("case is larger than the bench arrays");
    $readmemh({CASE_FOLDER, "fill.hex"}, fill_image, 0, int'(meta[0]) - 1);
    $readmemh({CASE_FOLDER, "ring.hex"}, ring_image, 0, int'(meta[1]) - 1);
    $readmemh({CASE_FOLDER, "ring_out.hex"}, ring_out_image, 0, int'(meta[1]) - 1);
    $readmemh({CASE_FOLDER, "expected.hex"}, expected_image, 0, int'(meta[3]) - 1);
  endtask

  // Core monitor
  bit      checking = 1'b0;
  int      done_count = 0;
  int      beat_count = 0;
  longint  start_cycle = 0;
  longint  done_cycle = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (done) begin
        done_count++;
        done_cycle = clk_cycle;
      end
      if (drain_valid && drain_ready) begin
        if (done_count == 0)
          fail($sformatf("drain beat %0d taken before any done pulse", beat_count));
        else if (beat_count >= int'(meta[3]))
          fail($sformatf("drain beat %0d past the %0d of expected.hex: last=%0d data=%h", beat_count, meta[3],
                         drain_last, drain_data));
        else if ({drain_last, drain_data} !== expected_image[beat_count])
          fail($sformatf("drain beat %0d (output word %0d, lanes %0d to %0d): expected last=%0d data=%h, seen last=%0d data=%h",
                         beat_count, beat_count / 2, 4 * (beat_count % 2), 4 * (beat_count % 2) + 3,
                         expected_image[beat_count][128], expected_image[beat_count][127:0], drain_last, drain_data));
        beat_count++;
      end
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %0d of %0d drain beats and %0d done pulses after %0.0f ns", beat_count, meta[3],
                   done_count, WATCHDOG_NS));
  end

  // Ring monitor
  int   ring_out_count = 0;
  logic previous_out_frame = 1'b0;
  logic previous_out_mark = 1'b0;

  always @(posedge ring_clk) begin
    if (checking) begin
      if (previous_out_frame && ring_out_frame == previous_out_mark)
        fail($sformatf("ring_out_frame is %0d after ring output byte %0d, whose last-byte mark in ring_out.hex is %0d",
                       ring_out_frame, ring_out_count - 1, previous_out_mark));
      if (ring_out_frame) begin
        if (ring_out_count >= int'(meta[1]))
          fail($sformatf("ring output byte %0d past the %0d of ring_out.hex", ring_out_count, meta[1]));
        else if (ring_out_data !== ring_out_image[ring_out_count][7:0])
          fail($sformatf("ring output byte %0d: expected %h, seen %h", ring_out_count,
                         ring_out_image[ring_out_count][7:0], ring_out_data));
        previous_out_mark = ring_out_image[ring_out_count][8];
        ring_out_count++;
      end
      previous_out_frame = ring_out_frame;
    end
  end

  // Drivers
  // Inputs change on the falling edge of their clock, half a cycle from the sampling edge.
  task automatic fill_all();
    @(negedge clk);
    for (int i = 0; i < int'(meta[0]); i++) begin
      {fill_pair, fill_half, fill_addr, fill_data} = fill_image[i][139:0];
      fill_valid = 1'b1;
      @(posedge clk);
      while (!fill_ready)
        @(posedge clk);
      @(negedge clk);
    end
    fill_valid = 1'b0;
  endtask

  // The line that marks the last byte ends the frame, and one idle cycle follows.
  task automatic send_frames(output int frames);
    frames = 0;
    for (int i = 0; i < int'(meta[1]); i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = ring_image[i][7:0];
      if (ring_image[i][8]) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
        frames++;
      end
    end
    @(negedge ring_clk);
  endtask

  task automatic give_starts(int count);
    @(negedge clk);
    start = 1'b1;
    start_cycle = clk_cycle;
    repeat (count) @(negedge clk);
    start = 1'b0;
  endtask

  // Sequence
  initial begin
    int frames;
    load_case();

    // both resets, each low for RESET_LOW_NS
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LOW_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(negedge ring_clk);

    // the case's order: fill, frames, then the start pulses
    fill_all();
    send_frames(frames);
    if (frames != int'(meta[6]))
      fail($sformatf("case sends %0d of its %0d frames after the start, which this bench does not replay",
                     frames - int'(meta[6]), frames));
    give_starts(int'(meta[2]));

    wait (beat_count == int'(meta[3]));
    repeat (40) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    if (done_count != int'(meta[2]))
      fail($sformatf("%0d done pulses, the case has %0d descriptors", done_count, meta[2]));
    if (ring_out_count != int'(meta[1]))
      fail($sformatf("%0d bytes on ring_out_data, ring_out.hex has %0d", ring_out_count, meta[1]));
    if (!failed) begin
      $display("long_kernel: %0d drain beats, %0d ring bytes, %0d cycles from the first start to done",
               beat_count, ring_out_count, done_cycle - start_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
