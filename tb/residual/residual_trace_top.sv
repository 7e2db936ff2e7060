// Bench top that traces the residual memory ports during a bench run.
module residual_trace_top;

  nuthatch_mad_tb bench ();

  // PROBES
  wire       core_clk = bench.core_clk;
  wire       msg_clk = bench.dut.msg_clk;
  wire       ingress_write = bench.dut.res_wr_en;

`ifdef RESIDUAL_NETLIST
  // The wrappers are flattened in the netlist, so the macro pins stand in for
  // their ports. The macro takes the write address whenever we_in is high.
  wire       res0_ce = bench.dut.\u_msg/u_res0.u_macro .ce_in;
  wire       res0_we = bench.dut.\u_msg/u_res0.u_macro .we_in;
  wire [7:0] res0_addr = bench.dut.\u_msg/u_res0.u_macro .addr_in;
  wire       res1_ce = bench.dut.\u_msg/u_res1.u_macro .ce_in;
  wire       res1_we = bench.dut.\u_msg/u_res1.u_macro .we_in;
  wire [7:0] res1_addr = bench.dut.\u_msg/u_res1.u_macro .addr_in;

  wire       res0_rd_en = res0_ce & ~res0_we;
  wire [7:0] res0_rd_addr = res0_addr;
  wire       res0_wr_en = res0_ce & res0_we;
  wire [7:0] res0_wr_addr = res0_addr;
  wire       res1_rd_en = res1_ce & ~res1_we;
  wire [7:0] res1_rd_addr = res1_addr;
  wire       res1_wr_en = res1_ce & res1_we;
  wire [7:0] res1_wr_addr = res1_addr;
`else
  wire       res0_rd_en = bench.dut.u_msg.u_res0.rd_en;
  wire [7:0] res0_rd_addr = bench.dut.u_msg.u_res0.rd_addr;
  wire       res0_wr_en = bench.dut.u_msg.u_res0.wr_en;
  wire [7:0] res0_wr_addr = bench.dut.u_msg.u_res0.wr_addr;
  wire       res1_rd_en = bench.dut.u_msg.u_res1.rd_en;
  wire [7:0] res1_rd_addr = bench.dut.u_msg.u_res1.rd_addr;
  wire       res1_wr_en = bench.dut.u_msg.u_res1.wr_en;
  wire [7:0] res1_wr_addr = bench.dut.u_msg.u_res1.wr_addr;
`endif

  // TRACE
  string trace_file;

  initial begin
    if (!$value$plusargs("residual_trace=%s", trace_file))
      trace_file = "residual.vcd";
    $dumpfile(trace_file);
    $dumpvars(1, residual_trace_top);
  end

endmodule
