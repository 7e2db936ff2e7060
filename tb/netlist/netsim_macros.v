// Macro wrappers that hold read data back a little past the clock edge in zero-delay netlist runs.
`timescale 1ns/1ps

module netsim_fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  wire [127:0] core_rd_out;

  fakeram_256x128 core (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (core_rd_out)
  );

  // The macro clock can arrive a few delta cycles ahead of the capturing flop once a
  // clock tree is in, so read data changes only after the flops have sampled.
  assign #0.020 rd_out = core_rd_out;

endmodule

module netsim_fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output wire [63:0]  rd_out
);

  wire [63:0] core_rd_out;

  fakeram_256x64 core (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (core_rd_out)
  );

  assign #0.020 rd_out = core_rd_out;

endmodule
