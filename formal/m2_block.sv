// Checker: no RE memory is read and written in one cycle.
module re_access_check (
  input wire [3:0] re_rd_en,
  input wire [3:0] re_wr_sel
);

  always @* assert ((re_rd_en & re_wr_sel) == 4'd0);

endmodule

bind mad_frontend re_access_check u_re_access_check (.re_rd_en (re_rd_en), .re_wr_sel (re_wr_sel));
