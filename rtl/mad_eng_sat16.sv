// Saturation of a signed value to 16 bits.
module mad_eng_sat16 #(
  parameter WIDTH = 19
) (
  input  wire signed [WIDTH-1:0] value,
  output wire signed [15:0]      result
);

  wire above = ~value[WIDTH-1] & (|value[WIDTH-2:15]);
  wire below = value[WIDTH-1] & ~(&value[WIDTH-2:15]);

  assign result = above ? 16'sh7fff : (below ? 16'sh8000 : value[15:0]);

endmodule
