// Clock gate on the kit's ICG cell
module lp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Open during reset so that the gated registers take their synchronous reset
  ICGx1_ASAP7_75t_R gate (
    .GCLK(gated_clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
