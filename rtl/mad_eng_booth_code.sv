// Radix-4 Booth digits of a 12-bit signed factor, negated on request.
module mad_eng_booth_code (
  input  wire [11:0] value,
  input  wire        negate,
  output wire [17:0] digits             // {neg, two, one} per digit, lowest digit first
);

  wire [12:0] padded = {value, 1'b0};

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_digit
      wire high = padded[2 * i + 2];
      wire mid  = padded[2 * i + 1];
      wire low  = padded[2 * i];
      assign digits[3 * i]     = mid ^ low;
      assign digits[3 * i + 1] = (high & ~mid & ~low) | (~high & mid & low);
      assign digits[3 * i + 2] = high ^ negate;
    end
  endgenerate

endmodule
