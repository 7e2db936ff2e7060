// Bad input for msg_reset: the VDD_MSG reset is not extended after its sources end.
module mad_power (
  input  wire clk,
  input  wire core_rst,
  input  wire pwr_iso_en,
  input  wire pwr_msg_rst_n,
  input  wire msg_busy,
  input  wire scan_en,
  output reg  iso_n,
  output reg  msg_rst,
  output reg  msg_ready,
  output wire msg_clk
);

  localparam [3:0] EXTEND = 4'd0;

  // ISOLATION
  // No reset here, so the clamps follow the pin even while the core reset acts.
  always @(posedge clk)
    iso_n <= ~pwr_iso_en;

  // VDD_MSG RESET
  wire pin_rst;

  mad_reset_pipe u_msg_rst_pipe (
    .clk       (clk),
    .rst_n_pin (pwr_msg_rst_n),
    .rst       (pin_rst)
  );

  // The pin term lets msg_rst and msg_ready change in the same cycle as iso_n.
  wire       hold = core_rst | pin_rst | ~iso_n | pwr_iso_en;
  reg  [3:0] extend_count;
  wire       msg_rst_next = hold | (extend_count != 4'd0);

  always @(posedge clk) begin
    if (hold)
      extend_count <= EXTEND;
    else if (extend_count != 4'd0)
      extend_count <= extend_count - 4'd1;
    msg_rst   <= msg_rst_next;
    msg_ready <= ~msg_rst_next;
  end

  // ROOT CLOCK GATE
  clock_gate u_msg_cg (
    .clk         (clk),
    .enable      (msg_rst | msg_busy),
    .test_enable (scan_en),
    .gated_clk   (msg_clk)
  );

endmodule
