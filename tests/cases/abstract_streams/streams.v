// Eight NPU streams across one instance of the block, for the abstract routing check
module streams (
  input  [7:0] south,
  output [7:0] north
);

  lodgepole block ();

  assign north = south;

endmodule
