// Checker: an even residual word that the mutant also writes into macro 1 is overwritten there before macro 1 reads its row.
module res1_copy_check (
  input wire       clk,
  input wire       rst,
  input wire       busy,
  input wire       res_wr_en,
  input wire [8:0] res_wr_addr,
  input wire       res1_wr_en,
  input wire [7:0] res_wr_row,
  input wire       res1_rd_en,
  input wire [7:0] eng_res_rd_row
);

  (* anyconst *) wire [7:0] row;

  // the write that the mutant adds
  wire copy = !rst && !busy && res_wr_en && !res_wr_addr[0];

  reg stale = 1'b0;

  always @(posedge clk)
    if (res1_wr_en && res_wr_row == row)
      stale <= 1'b0;
    else if (copy && res_wr_addr[8:1] == row)
      stale <= 1'b1;

  always @* begin
    assert (!(res1_rd_en && eng_res_rd_row == row && stale));
    assert (!(copy && res1_rd_en));
  end

endmodule

bind mad_msg res1_copy_check u_res1_copy_check (.clk (clk), .rst (rst), .busy (busy), .res_wr_en (res_wr_en),
  .res_wr_addr (res_wr_addr), .res1_wr_en (res1_wr_en), .res_wr_row (res_wr_row), .res1_rd_en (res1_rd_en),
  .eng_res_rd_row (eng_res_rd_row));
