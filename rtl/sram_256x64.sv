// Single-port 256x64 memory with registered read data.
module sram_256x64 (
  input  wire         clk,
  input  wire         rst,
  input  wire         rd_en,
  input  wire [7:0]   rd_addr,
  input  wire         wr_en,
  input  wire [7:0]   wr_addr,
  input  wire [63:0]  wr_data,
  output reg  [63:0]  rd_data
);

  wire [63:0]  macro_rd;
  reg          rd_pending;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (macro_rd)
  );

  // Capture only after a read, because the macro drives X while idle
  always @(posedge clk) begin
    rd_pending <= rd_en & ~wr_en;
    if (rd_pending)
      rd_data <= macro_rd;
  end

`ifndef SYNTHESIS
  // Until the first reset the enables are unknown in four-state runs, so the
  // check starts one edge after reset is first seen
  reg reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // Both enables known, and never a read with a write
  always @(posedge clk)
    if (reset_seen)
      assert ((rd_en === 1'b0 || rd_en === 1'b1) && (wr_en === 1'b0 || wr_en === 1'b1) && !(rd_en && wr_en))
        else $error("sram_256x64: enables %b%b, not one or none", rd_en, wr_en);
`endif

endmodule
