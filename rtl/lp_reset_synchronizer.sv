// Reset with asynchronous assertion and two-flop synchronous release
module lp_reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset
);

  logic first_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      reset <= first_stage;
    end
  end

endmodule
