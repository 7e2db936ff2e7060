// Two-stage pipeline that turns an active-low reset pin into an active-high reset.
module mad_reset_pipe (
  input  wire clk,
  input  wire rst_n_pin,
  output wire rst
);

  reg [1:0] stage;

  always @(posedge clk)
    stage <= {stage[0], ~rst_n_pin};

  assign rst = stage[1];

endmodule
