// Four-state reset run of the layout netlist from unknown flops.
`timescale 1ns/1ps

module netsim_fourstate_tb;

  `include "netsim_dut.svh"
  `include "netsim_flops.svh"

  localparam longint RUN_CYCLES = 600;
  localparam longint READ_START = 100;
  localparam int     REPORT_LIMIT = 10;

  // CONTROL OUTPUTS
  // Handshake, last, response and interrupt outputs. They must never be unknown
  // once the reset of their own clock domain has ended.
  localparam int CONTROLS = 13;

  wire [CONTROLS-1:0] control = {irq,
                                 s_axil_rresp, s_axil_rvalid, s_axil_arready,
                                 s_axil_bresp, s_axil_bvalid, s_axil_wready, s_axil_awready,
                                 m_axis_tlast, m_axis_tvalid, s_axis_tready};

  function automatic string control_name(input int index);
    case (index)
      0:  return "s_axis_tready";
      1:  return "m_axis_tvalid";
      2:  return "m_axis_tlast";
      3:  return "s_axil_awready";
      4:  return "s_axil_wready";
      5:  return "s_axil_bvalid";
      6:  return "s_axil_bresp[0]";
      7:  return "s_axil_bresp[1]";
      8:  return "s_axil_arready";
      9:  return "s_axil_rvalid";
      10: return "s_axil_rresp[0]";
      11: return "s_axil_rresp[1]";
      default: return "irq";
    endcase
  endfunction

  function automatic bit control_on_reg_clk(input int index);
    return index >= 3;
  endfunction

  // DATA OUTPUTS
  // Reported, not judged.
  localparam int DATA_GROUPS = 4;

  function automatic string data_name(input int index);
    case (index)
      0: return "m_axis_tdata";
      1: return "m_axis_tuser";
      2: return "s_axil_rdata";
      default: return "scan_out";
    endcase
  endfunction

  function automatic int data_unknown_bits(input int index);
    int count;
    count = 0;
    case (index)
      0: for (int i = 0; i < 128; i++) count += (m_axis_tdata[i] !== 1'b0 && m_axis_tdata[i] !== 1'b1);
      1: for (int i = 0; i < 2; i++) count += (m_axis_tuser[i] !== 1'b0 && m_axis_tuser[i] !== 1'b1);
      2: for (int i = 0; i < 32; i++) count += (s_axil_rdata[i] !== 1'b0 && s_axil_rdata[i] !== 1'b1);
      default: for (int i = 0; i < 16; i++) count += (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1);
    endcase
    return count;
  endfunction

  // SAMPLING
  longint control_last_unknown [CONTROLS];
  int     control_misses [CONTROLS];
  longint data_last_unknown [DATA_GROUPS];
  int     data_samples_unknown [DATA_GROUPS];
  int     data_most_bits [DATA_GROUPS];
  int     glitches = 0;                    // known to unknown after reset, between samples too
  int     reported = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      control_last_unknown[i] = -1;
      control_misses[i] = 0;
    end
    for (int i = 0; i < DATA_GROUPS; i++) begin
      data_last_unknown[i] = -1;
      data_samples_unknown[i] = 0;
      data_most_bits[i] = 0;
    end
  end

  function automatic bit domain_out_of_reset(input bit on_reg_clk);
    if (on_reg_clk)
      return reg_reset_end >= 0 && cycle >= reg_reset_end;
    return core_reset_end >= 0 && cycle >= core_reset_end;
  endfunction

  always @(sample_point) begin
    int bits;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        control_last_unknown[i] = cycle;
        if (domain_out_of_reset(control_on_reg_clk(i))) begin
          control_misses[i]++;
          if (control_misses[i] == 1)
            fail("control", $sformatf("%s is %b after its reset ended", control_name(i), control[i]));
        end
      end
    end
    for (int i = 0; i < DATA_GROUPS; i++) begin
      bits = data_unknown_bits(i);
      if (bits != 0) begin
        data_last_unknown[i] = cycle;
        if (domain_out_of_reset(i == 2)) begin
          data_samples_unknown[i]++;
          if (bits > data_most_bits[i])
            data_most_bits[i] = bits;
        end
      end
    end
  end

  // A control output that turns unknown between samples, for example through a
  // glitch on a mux select, counts as well.
  logic [CONTROLS-1:0] control_before = '0;

  always @(control) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ((control_before[i] === 1'b0 || control_before[i] === 1'b1) && control[i] !== 1'b0 && control[i] !== 1'b1
          && domain_out_of_reset(control_on_reg_clk(i))) begin
        glitches++;
        if (reported < REPORT_LIMIT) begin
          fail("control", $sformatf("%s turned %b at %0.3f ns", control_name(i), control[i], $realtime));
          reported++;
        end
      end
    end
    control_before = control;
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int          unknown_flops;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    stop_at_fail = $test$plusargs("stop_at_fail");
    pwr_iso_en = 1'b0;
    scan_en = 1'b0;

    apply_resets(1'b1);
    m_axis_tready = 1'b1;
    while (cycle < reg_reset_end + READ_START)
      @(posedge core_clk);

    // Every register once, then an interrupt enable write and the reads again
    for (int address = 0; address <= 'h24; address += 4) begin
      axil_read(address[7:0], value);
      $display("[%0d] read 0x%02h: %h", cycle, address[7:0], value);
    end
    axil_write(8'h1C, 32'h0000000F);
    for (int address = 'h14; address <= 'h1C; address += 4) begin
      axil_read(address[7:0], value);
      $display("[%0d] read 0x%02h: %h", cycle, address[7:0], value);
    end

    while (cycle < reg_reset_end + RUN_CYCLES && !(stop_at_fail && failures != 0))
      @(posedge core_clk);

    // REPORT
    for (int i = 0; i < CONTROLS; i++)
      $display("NETSIM FIGURE control %s: last unknown at edge %0d, unknown in %0d samples after its reset",
               control_name(i), control_last_unknown[i], control_misses[i]);
    for (int i = 0; i < DATA_GROUPS; i++)
      $display("NETSIM FIGURE data %s: last unknown at edge %0d, unknown in %0d samples after reset (up to %0d bits), %0d bits unknown at the end",
               data_name(i), data_last_unknown[i], data_samples_unknown[i], data_most_bits[i], data_unknown_bits(i));
    $display("NETSIM FIGURE resets: core reset ends at edge %0d, register reset at edge %0d, run ends at edge %0d",
             core_reset_end, reg_reset_end, cycle);
    netsim_list_aon_unknown("XFLOP", 1000000, unknown_flops);
    $display("NETSIM FIGURE always-on flops unknown at the end: %0d of %0d", unknown_flops, NETSIM_AON_FLOPS);
    netsim_list_msg_unknown("XFLOP", 1000000, unknown_flops);
    $display("NETSIM FIGURE VDD_MSG flops unknown at the end: %0d of %0d", unknown_flops, NETSIM_MSG_FLOPS);
    if (glitches != 0)
      $display("NETSIM FIGURE control outputs turning unknown after their reset: %0d", glitches);
    if (failures == 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL");
    $finish;
  end

  initial begin
    wait (cycle >= cycle_limit);
    fail("run", "cycle limit reached");
    $display("NETSIM FAIL");
    $finish;
  end

endmodule
