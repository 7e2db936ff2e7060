// Occasion on the layout netlist with VDD_MSG off behind the clamps, or on with nothing forced.
`timescale 1ns/1ps

module netsim_powerdown_tb;

  `include "netsim_dut.svh"
  `include "netsim_flops.svh"
  `include "netsim_fence.svh"
`ifdef NETSIM_MSG_OFF
  // Every net driven from VDD_MSG is unknown for the whole run
  `include "netsim_forces.svh"
  localparam bit MSG_OFF = 1'b1;
`else
  localparam bit MSG_OFF = 1'b0;
`endif

  localparam int SEGMENT_MAX = 16;
  localparam int IN_MAX = 4096;
  localparam int OUT_MAX = 1024;
  localparam int REPORT_LIMIT = 10;
  localparam int FIRST_BEAT_GAP = 6;       // core cycles from the last write response
  localparam int QUIET_CYCLES = 300;

  // CASE
  string        case_dir = "tests/cases/small/";
  logic [159:0] case_lines [SEGMENT_MAX + 1];
  logic [99:0]  in_beats [IN_MAX];
  logic [131:0] expected [OUT_MAX];
  int           segments;
  int           expected_beats;
  int           packets;

  task automatic load_case();
    int    in_total;
    string expected_file;
    expected_file = "out.hex";
    $readmemh({case_dir, "case.hex"}, case_lines);
    segments = int'(case_lines[0][159:128]);
    expected_beats = MSG_OFF ? int'(case_lines[0][95:64]) : int'(case_lines[0][127:96]);
    if (segments < 1 || segments > SEGMENT_MAX || expected_beats < 1 || expected_beats > OUT_MAX) begin
      fail("case", $sformatf("%scase.hex is unreadable (%0d segments, %0d beats out)", case_dir, segments, expected_beats));
      return;
    end
    in_total = 0;
    for (int s = 1; s <= segments; s++)
      in_total += int'(case_lines[s][31:0]);
    in_beats[in_total - 1] = 'x;
    expected[expected_beats - 1] = 'x;
    if (MSG_OFF)
      expected_file = "drop.hex";
    $readmemh({case_dir, "in.hex"}, in_beats);
    $readmemh({case_dir, expected_file}, expected);
    if (^in_beats[in_total - 1] === 1'bx || ^expected[expected_beats - 1] === 1'bx)
      fail("case", $sformatf("%s holds fewer beats than case.hex gives", case_dir));
    packets = 0;
    for (int i = 0; i < expected_beats; i++)
      packets += expected[i][130];
    $display("[%0d] case %s: %0d segments, %0d beats in, %0d beats and %0d packets expected from %s",
             cycle, case_dir, segments, in_total, expected_beats, packets, expected_file);
  endtask

  // INGRESS
  int in_next = 0;                         // next beat to offer
  int in_end = 0;                          // beats up to here may be offered
  bit in_fire = 1'b0;

  always @(sample_point)
    in_fire = s_axis_tvalid && s_axis_tready === 1'b1;

  always @(apply_point) begin
    if (in_fire)
      in_next++;
    in_fire = 1'b0;
    if (in_next < in_end) begin
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = in_beats[in_next];
      s_axis_tvalid = 1'b1;
    end else
      s_axis_tvalid = 1'b0;
  end

  // EGRESS
  int out_count = 0;
  int out_misses = 0;

  always @(sample_point) begin
    logic [131:0] beat;
    if (m_axis_tready && m_axis_tvalid === 1'b1) begin
      beat = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (out_count >= expected_beats) begin
        fail("egress", $sformatf("extra beat %h", beat));
      end else if (beat !== expected[out_count]) begin
        out_misses++;
        if (out_misses <= REPORT_LIMIT)
          fail("egress", $sformatf("beat %0d is %h, expected %h", out_count, beat, expected[out_count]));
      end
      out_count++;
    end
  end

  // UNKNOWN CHECKS
  // From the end of both resets on, no output port, no always-on flop and no net
  // driven outside the fence may be unknown. The net check is what sees a missing
  // clamp, because with VDD_MSG off every clamped signal is masked by always-on
  // state before it reaches a flop.
  // Flops start at random values as on a powered rail, but a few capture the unknown
  // read data of an idle macro model before the reset acts, which a real macro would
  // not give. Those are set to random values once the resets have ended.
  bit     checking = 1'b0;
  longint output_first = -1;
  int     output_samples = 0;
  longint flop_first = -1;
  int     flop_samples = 0;
  longint net_first = -1;
  int     net_samples = 0;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) names = {names, " s_axis_tready"};
    if (^m_axis_tdata === 1'bx) names = {names, " m_axis_tdata"};
    if (^m_axis_tuser === 1'bx) names = {names, " m_axis_tuser"};
    if (m_axis_tlast !== 1'b0 && m_axis_tlast !== 1'b1) names = {names, " m_axis_tlast"};
    if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) names = {names, " m_axis_tvalid"};
    if (s_axil_awready !== 1'b0 && s_axil_awready !== 1'b1) names = {names, " s_axil_awready"};
    if (s_axil_wready !== 1'b0 && s_axil_wready !== 1'b1) names = {names, " s_axil_wready"};
    if (^s_axil_bresp === 1'bx) names = {names, " s_axil_bresp"};
    if (s_axil_bvalid !== 1'b0 && s_axil_bvalid !== 1'b1) names = {names, " s_axil_bvalid"};
    if (s_axil_arready !== 1'b0 && s_axil_arready !== 1'b1) names = {names, " s_axil_arready"};
    if (^s_axil_rdata === 1'bx) names = {names, " s_axil_rdata"};
    if (^s_axil_rresp === 1'bx) names = {names, " s_axil_rresp"};
    if (s_axil_rvalid !== 1'b0 && s_axil_rvalid !== 1'b1) names = {names, " s_axil_rvalid"};
    if (irq !== 1'b0 && irq !== 1'b1) names = {names, " irq"};
    if (^scan_out === 1'bx) names = {names, " scan_out"};
    return names;
  endfunction

  always @(sample_point) begin
    string names;
    int    listed;
    int    unknown;
    if (checking) begin
      names = unknown_outputs();
      if (names != "") begin
        output_samples++;
        if (output_first < 0) begin
          output_first = cycle;
          fail("outputs", {"unknown:", names});
        end
      end
      unknown = netsim_aon_unknown();
      if (unknown != 0) begin
        flop_samples++;
        if (flop_first < 0) begin
          flop_first = cycle;
          fail("flops", $sformatf("%0d always-on flops unknown, the first of them:", unknown));
          netsim_list_aon_unknown("  flop", 20, listed);
        end
      end
      unknown = netsim_fence_unknown();
      if (unknown != 0) begin
        net_samples++;
        if (net_first < 0) begin
          net_first = cycle;
          fail("fence", $sformatf("%0d nets driven outside the fence unknown, the first of them:", unknown));
          netsim_list_fence_unknown("  net", 20, listed);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int          unknown_flops;
    int          unknown_words;
    int          in_base;
    int          settled;
    bit          done;
    longint      started;
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    stop_at_fail = $test$plusargs("stop_at_fail");
    load_case();

    // Isolation is up before the first clock edge and the VDD_MSG reset stays low,
    // as for a rail that is off. The control run releases both.
    pwr_iso_en = MSG_OFF;
    scan_en = 1'b0;
    apply_resets(!MSG_OFF);
    @(apply_point);
    settled = 0;
    if (!$test$plusargs("no_settle"))
      netsim_aon_settle(settled);
    $display("NETSIM FIGURE always-on flops unknown at the end of reset and set to random values: %0d", settled);
    checking = 1'b1;
    m_axis_tready = 1'b1;

    in_base = 0;
    for (int s = 1; s <= segments && failures == 0; s++) begin
      wait (in_next == in_end);
      axil_write(8'h04, case_lines[s][159:128]);
      axil_write(8'h08, case_lines[s][127:96]);
      axil_write(8'h0C, case_lines[s][95:64]);
      axil_write(8'h10, case_lines[s][63:32]);
      repeat (FIRST_BEAT_GAP) @(posedge core_clk);
      in_base += int'(case_lines[s][31:0]);
      in_end = in_base;
      $display("[%0d] segment %0d: registers written, %0d beats offered", cycle, s, int'(case_lines[s][31:0]));
    end

    started = cycle;
    done = 1'b0;
    while (!done) begin
      @(posedge core_clk);
      done = (out_count >= expected_beats && in_next == in_end) || (stop_at_fail && failures != 0);
    end
    if (out_count >= expected_beats) begin
      $display("[%0d] all %0d expected beats seen, %0d cycles after the first beat was offered",
               cycle, out_count, cycle - started);
      repeat (QUIET_CYCLES) @(posedge core_clk);
    end else
      $display("[%0d] stopped at the first failure with %0d of %0d beats seen", cycle, out_count, expected_beats);

    // STATUS AND COUNTERS
    if (!(stop_at_fail && failures != 0)) begin
      axil_read(8'h14, value);
      if (value[1:0] !== {!MSG_OFF, 1'b1})
        fail("status", $sformatf("STATUS is %h, expected IDLE set and MSG_READY %0d", value, !MSG_OFF));
      axil_read(8'h24, value);
      if (value !== packets)
        fail("status", $sformatf("OCC_COUNT is %h, expected %0d", value, packets));
    end

    // REPORT
    netsim_aon_memory_unknown(unknown_words);
    if (unknown_words != 0)
      fail("memories", $sformatf("%0d words of the always-on memories hold unknown bits", unknown_words));
    netsim_list_aon_unknown("XFLOP", 1000000, unknown_flops);
    $display("NETSIM FIGURE always-on flops unknown at the end: %0d of %0d", unknown_flops, NETSIM_AON_FLOPS);
    $display("NETSIM FIGURE nets forced unknown: %0d", MSG_OFF ? NETSIM_FORCED_NETS : 0);
    $display("NETSIM FIGURE egress: %0d beats of %0d expected, %0d differ", out_count, expected_beats, out_misses);
    $display("NETSIM FIGURE unknown after reset: outputs in %0d samples (first at edge %0d), always-on flops in %0d samples (first at edge %0d), nets outside the fence in %0d samples (first at edge %0d)",
             output_samples, output_first, flop_samples, flop_first, net_samples, net_first);
    $display("NETSIM FIGURE nets outside the fence under check: %0d", NETSIM_FENCE_NETS);
    $display("NETSIM FIGURE always-on memory words with unknown bits: %0d", unknown_words);
    $display("NETSIM FIGURE cycles: %0d, reset ends at edge %0d", cycle, reg_reset_end);
    if (failures == 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL");
    $finish;
  end

  initial begin
    int unknown_flops;
    wait (cycle >= cycle_limit);
    fail("run", $sformatf("cycle limit reached with %0d of %0d beats out", out_count, expected_beats));
    netsim_list_aon_unknown("XFLOP", 1000000, unknown_flops);
    $display("NETSIM FIGURE always-on flops unknown at the cycle limit: %0d of %0d", unknown_flops, NETSIM_AON_FLOPS);
    $display("NETSIM FAIL");
    $finish;
  end

endmodule
