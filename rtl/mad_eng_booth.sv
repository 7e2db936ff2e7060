// Product of a signed operand and three radix-4 Booth digits.
module mad_eng_booth #(
  parameter WIDTH = 16
) (
  input  wire signed [WIDTH-1:0] x,
  input  wire [8:0]              digits,  // {neg, two, one} per digit, lowest digit first
  output wire signed [WIDTH+5:0] product
);

  localparam SPAN = WIDTH + 6;

  wire signed [SPAN-1:0] wide = {{6{x[WIDTH-1]}}, x};

  // Rows are inverted for a negative digit, and the missing ones are added
  // back at bit 0 together.
  wire [SPAN-1:0] row0 = (digits[0] ? wide : (digits[1] ? (wide <<< 1) : {SPAN{1'b0}})) ^ {SPAN{digits[2]}};
  wire [SPAN-1:0] row1 = (digits[3] ? (wide <<< 2) : (digits[4] ? (wide <<< 3) : {SPAN{1'b0}})) ^ {SPAN{digits[5]}};
  wire [SPAN-1:0] row2 = (digits[6] ? (wide <<< 4) : (digits[7] ? (wide <<< 5) : {SPAN{1'b0}})) ^ {SPAN{digits[8]}};
  wire [1:0]      ones = {1'b0, digits[2]} + {1'b0, digits[5]} + {1'b0, digits[8]};

  assign product = row0 + row1 + row2 + {{(SPAN-2){1'b0}}, ones};

endmodule
