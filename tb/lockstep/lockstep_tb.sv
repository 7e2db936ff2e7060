// The RTL and a mutant copy side by side on one random legal input, every output compared in every cycle.
module lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [95:0]  s_axis_tdata = '0;
  logic [2:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic [7:0]   awaddr = '0;
  logic [7:0]   araddr = '0;
  logic         awvalid = 1'b0;
  logic         wvalid = 1'b0;
  logic         bready = 1'b0;
  logic         arvalid = 1'b0;
  logic         rready = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         pwr_iso_en = 1'b0;
  logic         pwr_msg_rst_n = 1'b0;

  `define OUTPUTS(p) \
    wire [127:0] p``_tdata; wire [1:0] p``_tuser, p``_bresp, p``_rresp; wire p``_tlast, p``_tvalid, p``_sready; \
    wire p``_awready, p``_wready, p``_bvalid, p``_arready, p``_rvalid, p``_irq; wire [31:0] p``_rdata; \
    wire [15:0] p``_scan;

  `define CONNECT(p) \
    .core_clk (core_clk), .reg_clk (reg_clk), .core_rst_n (core_rst_n), .reg_rst_n (reg_rst_n), \
    .s_axis_tdata (s_axis_tdata), .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast), \
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (p``_sready), .m_axis_tdata (p``_tdata), \
    .m_axis_tuser (p``_tuser), .m_axis_tlast (p``_tlast), .m_axis_tvalid (p``_tvalid), .m_axis_tready (m_axis_tready), \
    .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (p``_awready), .s_axil_wdata (wdata), \
    .s_axil_wstrb (wstrb), .s_axil_wvalid (wvalid), .s_axil_wready (p``_wready), .s_axil_bresp (p``_bresp), \
    .s_axil_bvalid (p``_bvalid), .s_axil_bready (bready), .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), \
    .s_axil_arready (p``_arready), .s_axil_rdata (p``_rdata), .s_axil_rresp (p``_rresp), .s_axil_rvalid (p``_rvalid), \
    .s_axil_rready (rready), .irq (p``_irq), .pwr_iso_en (pwr_iso_en), .pwr_msg_rst_n (pwr_msg_rst_n), \
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (p``_scan)

  `OUTPUTS(gold)
  `OUTPUTS(gate)

  nuthatch_mad gold (`CONNECT(gold));
  mut_nuthatch_mad gate (`CONNECT(gate));

  // CLOCKS
  longint cycle = 0;
  longint limit = 2000000;
  int     seed = 1;

  // The ingress handshake is sampled just before the rising edge that decides it
  bit ingress_taken = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #1 ingress_taken = s_axis_tvalid && gold_sready;
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      cycle++;
      #1 core_clk = 1'b0;
    end
  end

  function automatic int pick(input int range);
    return int'($urandom % range);
  endfunction

  // COMPARE
  wire [400:0] gold_all = {gold_tdata, gold_tuser, gold_tlast, gold_tvalid, gold_sready, gold_awready, gold_wready,
                           gold_bresp, gold_bvalid, gold_arready, gold_rdata, gold_rresp, gold_rvalid, gold_irq, gold_scan};
  wire [400:0] gate_all = {gate_tdata, gate_tuser, gate_tlast, gate_tvalid, gate_sready, gate_awready, gate_wready,
                           gate_bresp, gate_bvalid, gate_arready, gate_rdata, gate_rresp, gate_rvalid, gate_irq, gate_scan};

  longint packets = 0;
  longint estimate_beats = 0;
  longint engine_runs = 0;
  longint later_passes = 0;
  longint aborted = 0;
  longint trailers = 0;
  logic [31:0] energies [$];

  always @(negedge core_clk) begin
    if (cycle > 4 && gold_all !== gate_all) begin
      $display("LOCKSTEP FAIL seed %0d cycle %0d: outputs differ", seed, cycle);
      $display("  tvalid %b/%b tuser %0d/%0d tlast %b/%b tready %b/%b irq %b/%b rvalid %b/%b", gold_tvalid,
               gate_tvalid, gold_tuser, gate_tuser, gold_tlast, gate_tlast, gold_sready, gate_sready, gold_irq,
               gate_irq, gold_rvalid, gate_rvalid);
      $display("  tdata %h", gold_tdata);
      $display("        %h", gate_tdata);
      $finish;
    end
    if (gold_tvalid && m_axis_tready) begin
      if (gold_tuser == 2'd0) begin
        engine_runs += gold_tdata[34];
        aborted += gold_tdata[35];
        later_passes += gold_tdata[23:21] >= 3'd2;
      end
      if (gold_tuser == 2'd1 && gold_tdata[95:64] != 32'd0) begin
        energies.push_back(gold_tdata[95:64]);
        if (energies.size() > 64)
          void'(energies.pop_front());
      end
      estimate_beats += gold_tuser == 2'd2;
      trailers += gold_tuser == 2'd3;
      packets += gold_tlast;
    end
    if (cycle >= limit) begin
      $display("LOCKSTEP PASS seed %0d: %0d cycles, %0d packets, %0d estimate beats, %0d engine runs, %0d with two passes or more, %0d aborted, %0d trailers",
               seed, cycle, packets, estimate_beats, engine_runs, later_passes, aborted, trailers);
      $finish;
    end
  end

  // EGRESS
  int ready_percent = 100;

  always @(negedge core_clk)
    m_axis_tready <= pick(100) < ready_percent;

  // REGISTER PORT
  bit port_busy = 1'b0;

  task automatic next_reg();
    do @(negedge core_clk); while (reg_clk !== 1'b0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int waited = 0;
    while (port_busy)
      @(negedge core_clk);
    port_busy = 1'b1;
    next_reg();
    awaddr <= address;
    wdata <= data;
    wstrb <= strobe;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    bready <= 1'b1;
    do begin
      next_reg();
      waited++;
    end while (!(gold_awready && gold_wready) && waited < 300 && reg_rst_n);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    waited = 0;
    do begin
      next_reg();
      waited++;
    end while (!gold_bvalid && waited < 300 && reg_rst_n);
    bready <= 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address);
    int waited = 0;
    while (port_busy)
      @(negedge core_clk);
    port_busy = 1'b1;
    next_reg();
    araddr <= address;
    arvalid <= 1'b1;
    rready <= pick(4) != 0;
    do begin
      next_reg();
      waited++;
    end while (!gold_arready && waited < 300 && reg_rst_n);
    arvalid <= 1'b0;
    rready <= 1'b1;
    waited = 0;
    do begin
      next_reg();
      waited++;
    end while (!gold_rvalid && waited < 300 && reg_rst_n);
    rready <= 1'b0;
    port_busy = 1'b0;
  endtask

  // INGRESS
  // A beat stays on the port until it is taken, as AXI4-Stream requires.
  logic [99:0] queue [$];
  int          gap_percent = 0;
  bit          flush = 1'b0;

  always @(negedge core_clk) begin
    if (ingress_taken)
      void'(queue.pop_front());
    if (flush) begin
      queue.delete();
      flush = 1'b0;
    end
    if (queue.size() != 0 && (s_axis_tvalid || pick(100) >= gap_percent)) begin
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= queue[0];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {$urandom, $urandom, $urandom};
    end
  end

  int groups = 1;
  int amplitude = 2047;

  function automatic logic [95:0] noise_beat();
    logic [95:0] beat;
    for (int i = 0; i < 8; i++)
      beat[12 * i +: 12] = 12'(pick(2 * amplitude + 1) - amplitude);
    return beat;
  endfunction

  // A broken section ends early with tlast or carries a wrong group or kind
  task automatic queue_prach(input int count, input bit broken);
    int beats = 139 * count;
    int cut = broken ? pick(beats) : -1;
    for (int i = 0; i < beats; i++) begin
      if (i == cut) begin
        queue.push_back({1'b1, 2'(pick(4)), 1'b0, noise_beat()});
        return;
      end
      queue.push_back({i == beats - 1, 2'(i / 139), 1'b0, noise_beat()});
    end
  endtask

  task automatic queue_dmrs(input int count, input bit broken);
    int beats = 96 * count;
    int cut = broken ? pick(beats) : -1;
    for (int i = 0; i < beats; i++) begin
      if (i == cut) begin
        queue.push_back({1'(pick(2)), 2'(pick(4)), 1'b1, noise_beat()});
        if (pick(2) == 0)
          return;
        continue;
      end
      queue.push_back({i == beats - 1, 2'(i / 96), 1'b1, noise_beat()});
    end
  endtask

  // CASES
  // The users of the generated cases give candidates of unequal energy, so
  // that later passes run.
  string        case_names [5] = '{"small", "crowded", "multi", "strong", "overflow"};
  logic [159:0] case_lines [5][0:16];
  int           case_base [5];
  logic [99:0]  case_pool [0:16383];

  initial begin
    int used = 0;
    for (int c = 0; c < 5; c++) begin
      int beats = 0;
      $readmemh({"tests/cases/", case_names[c], "/case.hex"}, case_lines[c]);
      for (int s = 1; s <= int'(case_lines[c][0][159:128]); s++)
        beats += int'(case_lines[c][s][31:0]);
      case_base[c] = used;
      $readmemh({"tests/cases/", case_names[c], "/in.hex"}, case_pool, used, used + beats - 1);
      used += beats;
    end
  end

  task automatic queue_case();
    int c = pick(5);
    int at = case_base[c];
    for (int s = 1; s <= int'(case_lines[c][0][159:128]); s++) begin
      logic [159:0] line = case_lines[c][s];
      logic [31:0] threshold = line[63:32];
      if (pick(2) == 0)
        threshold = 32'(longint'(threshold) * (1 + pick(40)) / 8);
      reg_write(8'h04, line[159:128]);
      reg_write(8'h08, line[127:96]);
      reg_write(8'h0C, line[95:64]);
      reg_write(8'h10, threshold);
      repeat (6) @(negedge core_clk);
      for (int b = 0; b < int'(line[31:0]); b++)
        queue.push_back(case_pool[at + b]);
      at += int'(line[31:0]);
      while (queue.size() > pick(300))
        @(negedge core_clk);
    end
  endtask

  // RANDOM OCCASIONS
  task automatic configure();
    int groups_m1 = pick(8) == 0 ? pick(4) : (pick(3) == 0 ? 1 : 0);
    int roots_m1 = pick(6) == 0 ? pick(4) : 0;
    int zone_pick = pick(6);
    logic [7:0] ncs = zone_pick == 0 ? 8'(pick(256)) : zone_pick == 1 ? 8'(1 + pick(12)) : 8'(10 + pick(60));
    logic [31:0] threshold;
    groups = groups_m1 + 1;
    reg_write(8'h04, {8'(pick(48)), ncs, 7'd0, 1'(pick(8) != 0), 2'b0, 2'(pick(4)), 2'(roots_m1), 2'(groups_m1)});
    reg_write(8'h08, $urandom);
    reg_write(8'h0C, {8'd0, 8'(pick(256)), 16'(pick(4) == 0 ? 0 : $urandom)});
    if (energies.size() != 0 && pick(3) != 0)
      threshold = energies[pick(energies.size())];
    else
      threshold = pick(8) == 0 ? $urandom : 32'(pick(1 << (8 + pick(20))));
    reg_write(8'h10, threshold);
    reg_write(8'h1C, 32'(pick(16)));
  endtask

  // RESETS AND POWER
  task automatic core_reset(input int length);
    @(negedge core_clk) core_rst_n <= 1'b0;
    flush = 1'b1;
    repeat (length) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic reg_reset(input int length);
    next_reg();
    reg_rst_n <= 1'b0;
    repeat (2 * length) @(negedge core_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic msg_reset(input int length);
    @(negedge core_clk) pwr_msg_rst_n <= 1'b0;
    repeat (length) @(negedge core_clk);
    pwr_msg_rst_n <= 1'b1;
  endtask

  task automatic isolation(input int length);
    @(negedge core_clk) pwr_iso_en <= 1'b1;
    repeat (length) @(negedge core_clk);
    pwr_iso_en <= 1'b0;
  endtask

  task automatic disturb();
    case (pick(3))
      0: isolation(1 + pick(10));
      1: msg_reset(8 + pick(10));
      default: core_reset(8);
    endcase
  endtask

  // TRAFFIC AND DISTURBANCES
  initial begin
    repeat (10) @(negedge core_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    pwr_msg_rst_n <= 1'b1;
    repeat (20) @(negedge core_clk);
    fork
      forever begin
        int kind = pick(100);
        gap_percent = pick(3) == 0 ? pick(80) : 0;
        ready_percent = pick(3) == 0 ? pick(100) : 100;
        if (pick(2) == 0)
          queue_case();
        else begin
          configure();
          if (pick(10) == 0)
            amplitude = pick(4) == 0 ? 2047 : 64 << pick(5);
          if (kind < 3)
            queue_dmrs(groups, 1'b0);
          else begin
            queue_prach(groups, kind < 8);
            if (kind >= 8 && pick(10) != 0)
              queue_dmrs(groups, kind < 14);
          end
          while (queue.size() > pick(500))
            @(negedge core_clk);
          if (pick(8) == 0)
            repeat (pick(30000)) @(negedge core_clk);
        end
      end
      forever begin
        int waited = 0;
        repeat (pick(pick(2) == 0 ? 3000 : 30000)) @(negedge core_clk);
        case (pick(14))
          0: core_reset(8 + pick(20));
          1: reg_reset(4 + pick(8));
          2, 3: msg_reset(8 + pick(40));
          4, 5: isolation(1 + pick(40));
          6: begin
            isolation(2);
            msg_reset(10 + pick(300));
          end
          8: reg_write(8'h18, 32'(pick(16)));
          9: begin
            ready_percent = 0;
            repeat (pick(20000)) @(negedge core_clk);
            ready_percent = 100;
          end
          10: begin
            // in the estimate beats
            while (!(gold_tvalid && gold_tuser == 2'd2) && waited < 200000) begin
              @(negedge core_clk);
              waited++;
            end
            repeat (pick(20)) @(negedge core_clk);
            disturb();
          end
          11: begin
            // after a DMRS section, in the passes
            while (!(s_axis_tvalid && s_axis_tuser[0] && s_axis_tlast) && waited < 200000) begin
              @(negedge core_clk);
              waited++;
            end
            repeat (pick(6000)) @(negedge core_clk);
            disturb();
          end
          default: repeat (1 + pick(6)) reg_read(8'(4 * pick(11)));
        endcase
      end
    join
  end

endmodule
