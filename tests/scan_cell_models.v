// Behavioural models of the cells on scan and clock paths, for the scan shift run
`timescale 1ns / 1ps

// SDFH: QN is the inverse of SI when SE is high, else of D. The update is
// nonblocking, so a flop behind a zero-delay clock tree still takes the old
// value of the flop before it.
module scan_model_flop (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

// ICG: latch transparent while CLK is low
module scan_model_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module scan_model_buffer (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module scan_model_inverter (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
