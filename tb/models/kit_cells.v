// Zero-delay models of the kit cells that the RTL instantiates, for project simulations.
module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
