// AXI4-Stream source rule for whole-block proofs: a beat offered and not taken stays on the port.
module stream_source_rules (
  input wire        clk,
  input wire        rst_n,
  input wire [99:0] beat,
  input wire        valid,
  input wire        ready
);

  reg        waiting = 1'b0;
  reg [99:0] held;

  always @(posedge clk) begin
    waiting <= rst_n && valid && !ready;
    held <= beat;
  end

  always @* if (waiting) assume (valid && beat == held);

endmodule

bind nuthatch_mad stream_source_rules u_stream_rules (.clk (core_clk), .rst_n (core_rst_n),
  .beat ({s_axis_tlast, s_axis_tuser, s_axis_tdata}), .valid (s_axis_tvalid), .ready (s_axis_tready));
