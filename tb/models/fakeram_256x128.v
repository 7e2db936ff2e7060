// Behavioural model of the fakeram_256x128 macro that overwrites on write.
module fakeram_256x128 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [127:0]  wd_in,
  output reg  [127:0]  rd_out
);

  reg [127:0] mem [0:255];

  integer i;
  initial
    for (i = 0; i < 256; i = i + 1)
      mem[i] = {128{1'b0}};

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
