// Equivalence miter of sram_256x128 against mutant 2 on one macro, given the block invariant.
module m2_miter (
  input wire         clk,
  input wire         rst,
  input wire         rd_en,
  input wire [7:0]   rd_addr,
  input wire         wr_en,
  input wire [7:0]   wr_addr,
  input wire [127:0] wr_data,
  input wire [127:0] macro_out
);

  // Both wrappers drive one macro, whose read data is left free
  wire [127:0] gold_rd_data, gate_rd_data;
  wire [127:0] gold_wd, gate_wd;
  wire [7:0]   gold_addr, gate_addr;
  wire         gold_we, gate_we, gold_ce, gate_ce;

  sram_256x128 gold (
    .clk (clk), .rst (rst), .rd_en (rd_en), .rd_addr (rd_addr), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
    .rd_data (gold_rd_data), .\u_macro.rd_out (macro_out), .\u_macro.wd_in (gold_wd), .\u_macro.addr_in (gold_addr),
    .\u_macro.we_in (gold_we), .\u_macro.ce_in (gold_ce)
  );

  sram_256x128_m2 gate (
    .clk (clk), .rst (rst), .rd_en (rd_en), .rd_addr (rd_addr), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
    .rd_data (gate_rd_data), .\u_macro.rd_out (macro_out), .\u_macro.wd_in (gate_wd), .\u_macro.addr_in (gate_addr),
    .\u_macro.we_in (gate_we), .\u_macro.ce_in (gate_ce)
  );

  // Proved of the whole block (m2_block)
  always @* assume (!(rd_en && wr_en));

  always @* begin
    assert ({gold_ce, gold_we, gold_addr, gold_wd} == {gate_ce, gate_we, gate_addr, gate_wd});
    assert (gold_rd_data == gate_rd_data);
  end

endmodule
