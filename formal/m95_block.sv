// Checkers: estimate words reach the egress only from reads that a live VDD_MSG domain served while its loop was idle.
module report_read_check (
  input wire est_rd_en,
  input wire busy
);

  always @* assert (!(est_rd_en && busy));

endmodule

module report_use_check (
  input wire       clk,
  input wire       est_rd_en,
  input wire       head_engine_live,
  input wire       stage3_write,
  input wire [1:0] s3_kind
);

  reg [1:0] served = 2'd0;  // a read with the domain live, one and two cycles ago

  always @(posedge clk)
    served <= {served[0], est_rd_en && head_engine_live};

  always @* assert (!(stage3_write && s3_kind == 2'd2) || served[1]);

endmodule

module live_check (
  input wire head_engine_live,
  input wire msg_rst
);

  always @* assert (!(head_engine_live && msg_rst));

endmodule

bind nuthatch_mad report_read_check u_report_read_check (.est_rd_en (est_rd_en), .busy (u_msg.u_loop.busy));

bind nuthatch_mad report_use_check u_report_use_check (.clk (core_clk), .est_rd_en (est_rd_en),
  .head_engine_live (head_engine_live), .stage3_write (u_report.stage3_write), .s3_kind (u_report.s3_kind));

bind nuthatch_mad live_check u_live_check (.head_engine_live (head_engine_live), .msg_rst (msg_rst));
