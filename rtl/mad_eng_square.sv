// Square of a signed 16-bit value, three register stages.
module mad_eng_square (
  input  wire               clk,
  input  wire signed [15:0] value,
  output reg         [30:0] square
);

  // MAGNITUDE
  // -32768 gives 0x8000, which is right when read unsigned.
  reg [15:0] magnitude;

  always @(posedge clk)
    magnitude <= value[15] ? 16'(-value) : value;

  // FOLDED ROWS
  // m^2 = sum of m_i 4^i plus twice every cross term m_i m_j 2^(i+j), i < j
  wire [30:0] row [0:15];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_row
      wire [30:0] pairs = 31'(magnitude >> (i + 1)) << (2 * i + 2);
      assign row[i] = magnitude[i] ? (pairs | (31'd1 << (2 * i))) : 31'd0;
    end
  endgenerate

  // Even and odd rows overlap about equally, so the two sums are equally deep.
  reg [30:0] even_sum;
  reg [30:0] odd_sum;

  always @(posedge clk) begin
    even_sum <= row[0] + row[2] + row[4] + row[6] + row[8] + row[10] + row[12] + row[14];
    odd_sum  <= row[1] + row[3] + row[5] + row[7] + row[9] + row[11] + row[13] + row[15];
  end

  always @(posedge clk)
    square <= even_sum + odd_sum;

endmodule
