// Checker: a VDD_MSG reset lasts at least three cycles.
module msg_reset_length (
  input wire clk,
  input wire msg_rst
);

  reg [3:1] history = 3'd0;

  always @(posedge clk)
    history <= {history[2:1], msg_rst};

  always @* assert (!(history[1] && !msg_rst) || history[3:2] == 2'b11);

endmodule

bind mad_power msg_reset_length u_msg_reset_length (.clk (clk), .msg_rst (msg_rst));
