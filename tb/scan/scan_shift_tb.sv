// Shifts a random pattern through the 16 scan chains of a gate-level netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 65536;

  // CHAIN DESCRIPTION
  // One word per chain from the netlist trace: length in bits 19:0, output
  // inversion in bit 20
  reg [31:0] chain_info [0:CHAINS-1];
  integer    chain_length [0:CHAINS-1];
  reg        chain_invert [0:CHAINS-1];
  integer    cycles;
  integer    seed;
  string     chain_file;

  // DUT
  reg          scan_clk;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  nuthatch_mad dut (
    .core_clk       (scan_clk),
    .reg_clk        (scan_clk),
    .core_rst_n     (1'b1),
    .reg_rst_n      (1'b1),
    .s_axis_tdata   (96'd0),
    .s_axis_tuser   (3'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .irq            (),
    .pwr_iso_en     (1'b0),
    .pwr_msg_rst_n  (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, half a
  // 100 MHz period away from the capturing edge
  reg [15:0] history [0:MAX_CYCLES-1];
  integer    checked [0:CHAINS-1];
  integer    missed [0:CHAINS-1];
  integer    longest;
  integer    cycle;
  integer    chain;
  integer    errors;
  reg        expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_info[chain] = 32'hxxxxxxxx;
    $readmemh(chain_file, chain_info);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($isunknown(chain_info[chain]) || chain_info[chain][19:0] == 0) begin
        $display("SCAN FAIL chain %0d has no length in %s", chain, chain_file);
        $finish;
      end
      chain_length[chain] = chain_info[chain][19:0];
      chain_invert[chain] = chain_info[chain][20];
      checked[chain] = 0;
      missed[chain] = 0;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = longest + 256;
    if (cycles > MAX_CYCLES || cycles < longest + 1) begin
      $display("SCAN FAIL %0d cycles do not fit chains of up to %0d flops", cycles, longest);
      $finish;
    end

    errors = 0;
    scan_clk = 1'b0;
    history[0] = $urandom(seed);
    scan_in = history[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle + 1 >= chain_length[chain]) begin
          expected = history[cycle + 1 - chain_length[chain]][chain] ^ chain_invert[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            missed[chain] = missed[chain] + 1;
            if (errors < 20)
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors = errors + 1;
          end
        end
      end
      history[cycle + 1] = $urandom;
      scan_in = history[cycle + 1];
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, chain_length[chain], checked[chain], missed[chain]);
    if (errors == 0)
      $display("SCAN PASS %0d cycles", cycles);
    else
      $display("SCAN FAIL %0d mismatches in %0d cycles", errors, cycles);
    $finish;
  end

endmodule
