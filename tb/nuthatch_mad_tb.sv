module nuthatch_mad_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // SIZES AND LIMITS
  localparam int CASE_MAX = 12;
  localparam int SEGMENT_MAX = 256;
  localparam int IN_MAX = 65536;
  localparam int OUT_MAX = 16384;
  localparam int PACKET_MAX = 2048;
  localparam int RUN_MAX = 512;
  localparam int RECORD_MAX = 1024;
  localparam int BEAT_MAX = 1024;
  localparam int HISTORY_MAX = 8192;
  localparam int REG_WAIT_LIMIT = 256;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_OCC_CFG = 8'h04;
  localparam logic [7:0] ADDR_ROOTS = 8'h08;
  localparam logic [7:0] ADDR_DMRS_CFG = 8'h0C;
  localparam logic [7:0] ADDR_ACT_THR = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h18;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h1C;
  localparam logic [7:0] ADDR_ERR_COUNT = 8'h20;
  localparam logic [7:0] ADDR_OCC_COUNT = 8'h24;

  localparam logic [31:0] RESET_ID = 32'h4E4D4101;
  localparam logic [31:0] RESET_OCC_CFG = 32'h400D0133;
  localparam logic [31:0] RESET_ROOTS = 32'h04030201;
  localparam logic [31:0] RESET_DMRS_CFG = 32'h000B0001;
  localparam logic [31:0] RESET_ACT_THR = 32'h00010000;

  localparam int IRQ_REPORT_DONE = 0;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_SECTION_ERROR = 2;
  localparam int IRQ_ABORT = 3;

  // REPORT FORMAT
  localparam int HEADER_PRACH_ERROR = 32;
  localparam int HEADER_DMRS_ERROR = 33;
  localparam int HEADER_ABORTED = 35;
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_ESTIMATE = 2'd2;
  localparam logic [1:0] KIND_TRAILER = 2'd3;

  localparam int FORM_EXACT = 1;
  localparam int FORM_DROP = 2;
  localparam int FORM_ABORTED = 4;
  localparam int FORM_TRAILER = 8;
  localparam int FORM_PROBE = 16;

  // Pin-level view of VDD_MSG readiness. A bad pin (isolation high, VDD_MSG or
  // core reset low) is taken as seen within LOSS_DELAY cycles, and readiness
  // returns between RECOVER_MIN and RECOVER_MAX cycles after the last bad cycle.
  // Outcomes inside these bands accept either result.
  localparam longint LOSS_DELAY = 4;
  localparam longint RECOVER_MIN = 12;
  localparam longint RECOVER_MAX = 22;
  localparam longint REPORT_SLACK = 8;
  localparam longint IRQ_SLACK = 24;

  localparam int READY_NO = 0;
  localparam int READY_YES = 1;
  localparam int READY_UNKNOWN = 2;

  localparam int RECORD_CASE = 0;
  localparam int RECORD_PROBE = 1;

  localparam int PARSE_IDLE = 0;
  localparam int PARSE_PRACH = 1;
  localparam int PARSE_PRACH_DROP = 2;
  localparam int PARSE_WAIT_DMRS = 3;
  localparam int PARSE_DMRS = 4;
  localparam int PARSE_DMRS_DROP = 5;
  localparam int PARSE_STRAY = 6;

  // DEVICE PORTS
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [95:0]  s_axis_tdata = '0;
  logic [2:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  wire          irq;
  logic         pwr_iso_en = 1'b0;
  logic         pwr_msg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  nuthatch_mad dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .pwr_iso_en     (pwr_iso_en),
    .pwr_msg_rst_n  (pwr_msg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     failures = 0;
  int     failure_limit = 1;
  longint cycle_limit = 4000000;
  longint wait_limit = 150000;
  bit     verbose = 1'b0;
  bit     clock_running = 1'b1;
  string  step = "";                       // label of the current step, for messages

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, reason);
    failures++;
    if (failures >= failure_limit)
      $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // CLOCKS
  // core_clk edges are placed on whole femtoseconds so that reg_clk stays
  // exactly twice the period over the whole run. In the low phase of each
  // core cycle the bench first decides its inputs at the falling edge, puts
  // them on the ports a quarter of the phase later, and samples half way to
  // the next rising edge, where every handshake of that edge is decided.
  real    period_ns = 1.01725;
  longint period_fs;
  longint high_fs;
  longint low_fs;
  longint sample_fs;
  longint apply_fs;
  longint cycle = 0;
  event   apply_point;
  event   sample_point;

  function automatic real femto(input longint value);
    return real'(value) * 1.0e-6;
  endfunction

  function automatic real edge_ns(input longint stamp);
    return femto(low_fs + (stamp - 1) * period_fs);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_fs = longint'($rtoi(period_ns * 1.0e6 + 0.5));
    high_fs = period_fs / 2;
    low_fs = period_fs - high_fs;
    sample_fs = low_fs / 2;
    apply_fs = low_fs / 4;
    /* verilator lint_off ZERODLY */
    while (clock_running) begin
      #(femto(apply_fs));
      -> apply_point;
      #(femto(low_fs - sample_fs - apply_fs));
      -> sample_point;
      #(femto(sample_fs));
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      cycle = cycle + 1;
      if (cycle == 1000 && ($realtime - edge_ns(cycle) > 1.0e-7 || edge_ns(cycle) - $realtime > 1.0e-7))
        fail($sformatf("core_clk edge at %0.7f ns, expected %0.7f ns", $realtime, edge_ns(cycle)));
      #(femto(high_fs));
      core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // PINS SET BY THE SEQUENCES
  // The sequences write these and a module process copies them onto the
  // ports, because Verilator does not wake combinational logic on writes
  // made from class methods.
  logic        drive_core_rst_n = 1'b0;
  logic        drive_reg_rst_n = 1'b0;
  logic        drive_pwr_iso_en = 1'b0;
  logic        drive_pwr_msg_rst_n = 1'b0;
  logic [7:0]  drive_axil_awaddr = '0;
  logic [31:0] drive_axil_wdata = '0;
  logic [3:0]  drive_axil_wstrb = '0;
  logic        drive_axil_awvalid = 1'b0;
  logic        drive_axil_wvalid = 1'b0;
  logic        drive_axil_bready = 1'b0;
  logic [7:0]  drive_axil_araddr = '0;
  logic        drive_axil_arvalid = 1'b0;
  logic        drive_axil_rready = 1'b0;

  always @(apply_point) begin
    core_rst_n = drive_core_rst_n;
    reg_rst_n = drive_reg_rst_n;
    pwr_iso_en = drive_pwr_iso_en;
    pwr_msg_rst_n = drive_pwr_msg_rst_n;
    s_axil_awaddr = drive_axil_awaddr;
    s_axil_wdata = drive_axil_wdata;
    s_axil_wstrb = drive_axil_wstrb;
    s_axil_awvalid = drive_axil_awvalid;
    s_axil_wvalid = drive_axil_wvalid;
    s_axil_bready = drive_axil_bready;
    s_axil_araddr = drive_axil_araddr;
    s_axil_arvalid = drive_axil_arvalid;
    s_axil_rready = drive_axil_rready;
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // TEST CASES
  string       case_name [CASE_MAX];
  int          case_segments [CASE_MAX];
  int          case_segment_base [CASE_MAX];
  int          case_packets [CASE_MAX];
  int          case_packet_base [CASE_MAX];
  int          cases_loaded = 0;
  logic [31:0] segment_occ_cfg [SEGMENT_MAX];
  logic [31:0] segment_roots [SEGMENT_MAX];
  logic [31:0] segment_dmrs_cfg [SEGMENT_MAX];
  logic [31:0] segment_act_thr [SEGMENT_MAX];
  int          segment_beats [SEGMENT_MAX];
  int          segment_in_base [SEGMENT_MAX];
  int          segments_loaded = 0;
  logic [159:0] case_lines [SEGMENT_MAX + 1];
  logic [99:0] in_pool [IN_MAX];
  logic [131:0] out_pool [OUT_MAX];
  logic [131:0] drop_pool [OUT_MAX];
  int          in_used = 0;
  int          out_used = 0;
  int          drop_used = 0;
  int          packet_out_start [PACKET_MAX];
  int          packet_out_length [PACKET_MAX];
  int          packet_drop_start [PACKET_MAX];
  int          packet_drop_length [PACKET_MAX];
  int          packets_loaded = 0;

  function automatic int split_packets(input bit use_drop, input int start, input int beats, input int first_packet);
    int packets = 0;
    int begin_index = start;
    logic [131:0] beat;
    for (int i = start; i < start + beats; i++) begin
      beat = use_drop ? drop_pool[i] : out_pool[i];
      if (i == begin_index && beat[129:128] != KIND_HEADER)
        fail($sformatf("case file: packet at line %0d does not open with a header", i - start));
      if (beat[130]) begin
        if (first_packet + packets >= PACKET_MAX) begin
          fail("case file: too many packets");
          return packets;
        end
        if (use_drop) begin
          packet_drop_start[first_packet + packets] = begin_index;
          packet_drop_length[first_packet + packets] = i - begin_index + 1;
        end else begin
          packet_out_start[first_packet + packets] = begin_index;
          packet_out_length[first_packet + packets] = i - begin_index + 1;
        end
        packets++;
        begin_index = i + 1;
      end
    end
    if (begin_index != start + beats)
      fail("case file: last packet has no tlast");
    return packets;
  endfunction

  function automatic void load_case(input string name, output int index);
    string folder;
    int segments;
    int out_beats;
    int drop_beats;
    int in_beats;
    int out_packets;
    int drop_packets;
    folder = {"tests/cases/", name, "/"};
    index = cases_loaded;
    if (index >= CASE_MAX) begin
      fail("too many cases");
      return;
    end
    note({"loading case ", name});
    for (int i = 0; i <= SEGMENT_MAX; i++)
      case_lines[i] = '0;
    $readmemh({folder, "case.hex"}, case_lines);
    segments = int'(case_lines[0][159:128]);
    out_beats = int'(case_lines[0][127:96]);
    drop_beats = int'(case_lines[0][95:64]);
    if (segments < 1 || segments_loaded + segments > SEGMENT_MAX || out_beats < 1 || drop_beats < 1) begin
      fail($sformatf("case %s: bad segment count %0d", name, segments));
      return;
    end
    in_beats = 0;
    for (int s = 0; s < segments; s++) begin
      segment_occ_cfg[segments_loaded + s] = case_lines[s + 1][159:128];
      segment_roots[segments_loaded + s] = case_lines[s + 1][127:96];
      segment_dmrs_cfg[segments_loaded + s] = case_lines[s + 1][95:64];
      segment_act_thr[segments_loaded + s] = case_lines[s + 1][63:32];
      segment_beats[segments_loaded + s] = int'(case_lines[s + 1][31:0]);
      segment_in_base[segments_loaded + s] = in_used + in_beats;
      in_beats += segment_beats[segments_loaded + s];
    end
    if (in_used + in_beats > IN_MAX || out_used + out_beats > OUT_MAX || drop_used + drop_beats > OUT_MAX) begin
      fail($sformatf("case %s does not fit the bench memories", name));
      return;
    end
    // a missing or short file leaves the all-ones marks in place
    in_pool[in_used + in_beats - 1] = '1;
    out_pool[out_used + out_beats - 1] = '1;
    drop_pool[drop_used + drop_beats - 1] = '1;
    if (in_used + in_beats < IN_MAX)
      in_pool[in_used + in_beats] = '1;
    if (out_used + out_beats < OUT_MAX)
      out_pool[out_used + out_beats] = '1;
    if (drop_used + drop_beats < OUT_MAX)
      drop_pool[drop_used + drop_beats] = '1;
    $readmemh({folder, "in.hex"}, in_pool, in_used);
    $readmemh({folder, "out.hex"}, out_pool, out_used);
    $readmemh({folder, "drop.hex"}, drop_pool, drop_used);
    if (in_pool[in_used + in_beats - 1] == '1 || (in_used + in_beats < IN_MAX && in_pool[in_used + in_beats] != '1))
      fail($sformatf("case %s: in.hex does not hold the %0d beats of case.hex", name, in_beats));
    if (out_pool[out_used + out_beats - 1] == '1 || (out_used + out_beats < OUT_MAX && out_pool[out_used + out_beats] != '1))
      fail($sformatf("case %s: out.hex does not hold %0d beats", name, out_beats));
    if (drop_pool[drop_used + drop_beats - 1] == '1 || (drop_used + drop_beats < OUT_MAX && drop_pool[drop_used + drop_beats] != '1))
      fail($sformatf("case %s: drop.hex does not hold %0d beats", name, drop_beats));
    out_packets = split_packets(1'b0, out_used, out_beats, packets_loaded);
    drop_packets = split_packets(1'b1, drop_used, drop_beats, packets_loaded);
    if (out_packets != drop_packets)
      fail($sformatf("case %s: out.hex has %0d packets, drop.hex %0d", name, out_packets, drop_packets));
    case_name[index] = name;
    case_segments[index] = segments;
    case_segment_base[index] = segments_loaded;
    case_packets[index] = out_packets;
    case_packet_base[index] = packets_loaded;
    segments_loaded += segments;
    in_used += in_beats;
    out_used += out_beats;
    drop_used += drop_beats;
    packets_loaded += out_packets;
    cases_loaded++;
    note($sformatf("case %s: %0d segments, %0d ingress beats, %0d packets", name, segments, in_beats, out_packets));
  endfunction

  // CASE RUNS
  // Every sending of a case is a run. Beats carry the tag run * 1024 + segment,
  // and probe beats made by the bench carry -1.
  int     run_case [RUN_MAX];
  int     run_occasions [RUN_MAX];
  longint run_first_accept [RUN_MAX];
  longint run_dmrs_first [RUN_MAX];
  longint run_dmrs_last [RUN_MAX];
  longint run_prach_end [RUN_MAX];
  longint run_second_prach_end [RUN_MAX];
  longint run_header [RUN_MAX];
  longint run_first_estimate [RUN_MAX];
  longint run_last [RUN_MAX];
  int     run_form [RUN_MAX][2];
  int     runs_used = 0;

  function automatic int new_run(input int case_index);
    int run = runs_used;
    if (run >= RUN_MAX) begin
      fail("too many case runs");
      return 0;
    end
    runs_used++;
    run_case[run] = case_index;
    run_occasions[run] = 0;
    run_first_accept[run] = -1;
    run_dmrs_first[run] = -1;
    run_dmrs_last[run] = -1;
    run_prach_end[run] = -1;
    run_second_prach_end[run] = -1;
    run_header[run] = -1;
    run_first_estimate[run] = -1;
    run_last[run] = -1;
    run_form[run][0] = 0;
    run_form[run][1] = 0;
    return run;
  endfunction

  // RESET AND POWER PIN HISTORY
  longint core_low_stamp = 1;
  longint core_high_stamp = NEVER;
  longint reg_low_stamp = 1;
  longint reg_high_stamp = NEVER;
  longint armed_stamp = NEVER;
  int     reg_reset_epoch = 0;
  longint bad_start [HISTORY_MAX];
  longint bad_end [HISTORY_MAX];
  int     bad_count = 0;
  bit     bad_open = 1'b0;

  function automatic void record_pins(input longint stamp);
    bit bad;
    bad = pwr_iso_en || !pwr_msg_rst_n || !core_rst_n;
    if (bad && !bad_open) begin
      if (bad_count >= HISTORY_MAX) begin
        fail("power history full");
        return;
      end
      bad_start[bad_count] = stamp;
      bad_end[bad_count] = NEVER;
      bad_count++;
      bad_open = 1'b1;
    end else if (!bad && bad_open) begin
      bad_end[bad_count - 1] = stamp - 1;
      bad_open = 1'b0;
    end
  endfunction

  function automatic bit bad_between(input longint first, input longint last);
    for (int i = bad_count - 1; i >= 0; i--) begin
      if (bad_start[i] <= last && bad_end[i] >= first)
        return 1'b1;
      if (bad_end[i] < first)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic int ready_state(input longint stamp);
    if (bad_between(stamp - RECOVER_MIN, stamp - LOSS_DELAY))
      return READY_NO;
    if (!bad_between(stamp - RECOVER_MAX, stamp))
      return READY_YES;
    return READY_UNKNOWN;
  endfunction

  // First edge after the given one where readiness may be gone
  function automatic longint first_possible_loss(input longint after);
    longint best = NEVER;
    longint low;
    longint high;
    for (int i = 0; i < bad_count; i++) begin
      low = (bad_start[i] > after + 1) ? bad_start[i] : after + 1;
      high = (bad_end[i] == NEVER) ? NEVER : bad_end[i] + RECOVER_MAX;
      if (low <= high && low < best)
        best = low;
    end
    return best;
  endfunction

  // First edge after the given one where readiness is surely gone
  function automatic longint first_certain_loss(input longint after);
    longint best = NEVER;
    longint low;
    longint high;
    for (int i = 0; i < bad_count; i++) begin
      low = bad_start[i] + LOSS_DELAY;
      if (low < after + 1)
        low = after + 1;
      high = (bad_end[i] == NEVER) ? NEVER : bad_end[i] + RECOVER_MIN;
      if (low <= high && low < best)
        best = low;
    end
    return best;
  endfunction

  // EXPECTED REGISTER CONTENTS
  logic [31:0] register_value [64];
  longint      event_low [4];
  longint      event_high [4];
  longint      clear_stamp [4];
  int          section_errors = 0;
  int          overflow_count = 0;
  longint      packets_completed = 0;

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      ADDR_OCC_CFG: return 32'hFFFF013F;
      ADDR_DMRS_CFG: return 32'h00FFFFFF;
      ADDR_IRQ_ENABLE: return 32'h0000000F;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  function automatic bit is_writable(input logic [7:0] address);
    return address == ADDR_OCC_CFG || address == ADDR_ROOTS || address == ADDR_DMRS_CFG
        || address == ADDR_ACT_THR || address == ADDR_IRQ_ENABLE;
  endfunction

  function automatic void reset_registers();
    for (int i = 0; i < 64; i++)
      register_value[i] = '0;
    register_value[ADDR_OCC_CFG[7:2]] = RESET_OCC_CFG;
    register_value[ADDR_ROOTS[7:2]] = RESET_ROOTS;
    register_value[ADDR_DMRS_CFG[7:2]] = RESET_DMRS_CFG;
    register_value[ADDR_ACT_THR[7:2]] = RESET_ACT_THR;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  // Reserved bits of a writable register may read either as written or as zero
  function automatic bit register_matches(input logic [7:0] address, input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] mask = field_mask(address);
    if ((value & mask) != (expected & mask))
      return 1'b0;
    return (value & ~mask) == 32'h0 || (value & ~mask) == (expected & ~mask);
  endfunction

  function automatic logic [3:0] irq_enable();
    return register_value[ADDR_IRQ_ENABLE[7:2]][3:0];
  endfunction

  function automatic void note_event(input int index, input longint low, input longint high);
    if (low > event_low[index])
      event_low[index] = low;
    if (high > event_high[index])
      event_high[index] = high;
  endfunction

  // 0 or 1 when certain, 2 when an event and a clear were too close to tell
  function automatic int expected_irq_bit(input int index);
    if (event_low[index] > clear_stamp[index] + IRQ_SLACK)
      return 1;
    if (event_high[index] < clear_stamp[index] - IRQ_SLACK)
      return 0;
    return 2;
  endfunction

  function automatic void clear_irq_history(input longint stamp, input logic [3:0] bits);
    for (int i = 0; i < 4; i++)
      if (bits[i])
        clear_stamp[i] = stamp;
  endfunction

  function automatic void apply_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input longint stamp);
    if (is_writable(address))
      register_value[address[7:2]] = merge_bytes(register_value[address[7:2]], data, strobe);
    else if (address == ADDR_IRQ_STATUS && strobe[0])
      clear_irq_history(stamp, data[3:0]);
  endfunction

  // SAMPLED PORT STATE
  bit          smp_in_fire = 1'b0;
  bit          smp_write_fire = 1'b0;
  bit          smp_ar_fire = 1'b0;
  bit          smp_b_fire = 1'b0;
  bit          smp_r_fire = 1'b0;
  logic [1:0]  smp_bresp = '0;
  logic [1:0]  smp_rresp = '0;
  logic [31:0] smp_rdata = '0;
  logic        smp_irq = 1'b0;
  logic        smp_out_valid = 1'b0;
  longint      smp_reg_stamp = 0;

  // AXI4-LITE MASTER STATE
  bit     write_busy = 1'b0;
  bit     read_busy = 1'b0;
  longint write_accept = 0;
  longint write_response = 0;
  longint read_accept = 0;

  // INGRESS DRIVER
  logic [99:0] ingress_queue [$];
  int          ingress_tags [$];
  bit          ingress_valid = 1'b0;
  bit          ingress_flush = 1'b0;
  int          ingress_gap_percent = 0;
  longint      ingress_stall = 0;
  longint      ingress_limit = 150000;
  longint      ingress_not_before = 0;     // first edge at which a beat may be offered

  // INGRESS SECTION PARSER
  int     parse_state = PARSE_IDLE;
  int     parse_position = 0;
  int     parse_groups = 1;
  bit     parse_dmrs_enable = 1'b0;
  int     parse_record = 0;
  int     occasion_count = 0;
  int     strays = 0;
  longint probe_start = -1;
  longint closest_write = NEVER;           // fewest cycles from a write response to a first beat
  bit     unchecked = 1'b0;                // scrambled traffic, ended by a core reset

  // OPEN OCCASIONS
  int     record_kind [RECORD_MAX];
  int     record_run [RECORD_MAX];
  int     record_packet [RECORD_MAX];
  int     record_number [RECORD_MAX];
  longint record_start [RECORD_MAX];
  longint record_dmrs [RECORD_MAX];
  bit     record_prach_error [RECORD_MAX];
  bit     record_dmrs_error [RECORD_MAX];
  int     record_head = 0;
  int     record_tail = 0;

  function automatic int records_open();
    return (record_tail - record_head + RECORD_MAX) % RECORD_MAX;
  endfunction

  function automatic void section_error(input longint stamp);
    section_errors++;
    note_event(IRQ_SECTION_ERROR, stamp, stamp + 4);
  endfunction

  function automatic void open_occasion(input int tag, input longint stamp);
    int r = record_tail;
    int run;
    int segment;
    if (records_open() >= RECORD_MAX - 1) begin
      fail("too many open occasions in the bench");
      return;
    end
    record_tail = (record_tail + 1) % RECORD_MAX;
    record_start[r] = stamp;
    record_dmrs[r] = -1;
    record_prach_error[r] = 1'b0;
    record_dmrs_error[r] = 1'b0;
    record_number[r] = occasion_count % 256;
    occasion_count++;
    if (tag < 0) begin
      probe_start = stamp;
      record_kind[r] = RECORD_PROBE;
      record_run[r] = -1;
      record_packet[r] = 0;
      parse_groups = 4;
      parse_dmrs_enable = 1'b1;
    end else begin
      run = tag / 1024;
      segment = tag % 1024;
      record_kind[r] = RECORD_CASE;
      record_run[r] = run;
      record_packet[r] = run_occasions[run];
      run_occasions[run]++;
      if (write_response > 0 && stamp - write_response < closest_write)
        closest_write = stamp - write_response;
      if (record_packet[r] == 0)
        run_first_accept[run] = stamp;
      parse_groups = int'(segment_occ_cfg[segment][1:0]) + 1;
      parse_dmrs_enable = segment_occ_cfg[segment][8];
    end
    parse_record = r;
  endfunction

  function automatic void parse_beat(input logic [99:0] beat, input int tag, input longint stamp);
    bit last = beat[99];
    bit dmrs = beat[96];
    int group = int'(beat[98:97]);
    bit final_beat;
    int run = record_run[parse_record];
    if (unchecked)
      return;
    if (parse_state == PARSE_WAIT_DMRS) begin
      if (dmrs) begin
        record_dmrs[parse_record] = stamp;
        if (run >= 0 && record_packet[parse_record] == 0)
          run_dmrs_first[run] = stamp;
        parse_state = PARSE_DMRS;
        parse_position = 0;
      end else begin
        record_dmrs_error[parse_record] = 1'b1;
        section_error(stamp);
        parse_state = PARSE_IDLE;
      end
    end
    if (parse_state == PARSE_IDLE) begin
      if (dmrs) begin
        strays++;
        section_error(stamp);
        parse_state = last ? PARSE_IDLE : PARSE_STRAY;
        return;
      end
      open_occasion(tag, stamp);
      parse_state = PARSE_PRACH;
      parse_position = 0;
    end
    run = record_run[parse_record];
    case (parse_state)
      PARSE_PRACH: begin
        final_beat = parse_position == 139 * parse_groups - 1;
        if (dmrs || group != parse_position / 139 || last != final_beat) begin
          record_prach_error[parse_record] = 1'b1;
          section_error(stamp);
          parse_state = last ? PARSE_IDLE : PARSE_PRACH_DROP;
        end else if (final_beat) begin
          if (run >= 0 && record_packet[parse_record] == 0)
            run_prach_end[run] = stamp;
          if (run >= 0 && record_packet[parse_record] == 1)
            run_second_prach_end[run] = stamp;
          parse_state = parse_dmrs_enable ? PARSE_WAIT_DMRS : PARSE_IDLE;
        end else
          parse_position++;
      end
      PARSE_DMRS: begin
        final_beat = parse_position == 96 * parse_groups - 1;
        if (!dmrs || group != parse_position / 96 || last != final_beat) begin
          record_dmrs_error[parse_record] = 1'b1;
          section_error(stamp);
          parse_state = last ? PARSE_IDLE : PARSE_DMRS_DROP;
        end else if (final_beat) begin
          if (run >= 0 && record_packet[parse_record] == 0)
            run_dmrs_last[run] = stamp;
          parse_state = PARSE_IDLE;
        end else
          parse_position++;
      end
      PARSE_PRACH_DROP, PARSE_DMRS_DROP, PARSE_STRAY:
        if (last)
          parse_state = PARSE_IDLE;
      default: ;
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (ingress_valid && smp_in_fire) begin
      parse_beat(ingress_queue[0], ingress_tags[0], cycle);
      void'(ingress_queue.pop_front());
      void'(ingress_tags.pop_front());
      ingress_valid = 1'b0;
      ingress_stall = 0;
    end else if (ingress_valid) begin
      ingress_stall++;
      if (ingress_stall == ingress_limit)
        fail($sformatf("s_axis_tready low for %0d cycles with a beat offered (tuser %0d, tlast %0b)",
                       ingress_limit, s_axis_tuser, s_axis_tlast));
    end
    if (ingress_flush) begin
      ingress_queue.delete();
      ingress_tags.delete();
      ingress_valid = 1'b0;
      ingress_stall = 0;
      ingress_flush = 1'b0;
    end
    if (!ingress_valid && ingress_queue.size() != 0 && cycle + 1 >= ingress_not_before
        && (ingress_gap_percent == 0 || random_below(100) >= ingress_gap_percent)) begin
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = ingress_queue[0];
      ingress_valid = 1'b1;
    end
    s_axis_tvalid = ingress_valid;
  end

  // EGRESS DRIVER
  int  egress_ready_percent = 100;
  int  egress_stall_per_mille = 0;
  int  egress_stall_max = 0;
  int  egress_stall_left = 0;
  bit  egress_manual = 1'b0;
  bit  egress_manual_ready = 1'b0;
  bit  egress_enabled = 1'b0;

  always @(negedge core_clk) begin
    if (!egress_enabled)
      m_axis_tready = 1'b0;
    else if (egress_manual)
      m_axis_tready = egress_manual_ready;
    else if (egress_stall_left > 0) begin
      egress_stall_left--;
      m_axis_tready = 1'b0;
    end else if (egress_stall_per_mille != 0 && random_below(1000) < egress_stall_per_mille) begin
      egress_stall_left = random_range(1, egress_stall_max);
      m_axis_tready = 1'b0;
    end else
      m_axis_tready = egress_ready_percent >= 100 || random_below(100) < egress_ready_percent;
  end

  // EGRESS MONITOR AND JUDGE
  logic [131:0] packet_beat [BEAT_MAX];
  longint       packet_accepted [BEAT_MAX];
  longint       packet_offered [BEAT_MAX];
  int           packet_length = 0;
  bit           egress_pending = 1'b0;
  logic [131:0] pending_beat = '0;
  longint       offer_stamp = 0;
  longint       egress_quiet = 0;
  int           last_form = 0;

  function automatic string form_name(input int form);
    case (form)
      FORM_EXACT: return "exact";
      FORM_DROP: return "dropped";
      FORM_ABORTED: return "aborted";
      FORM_TRAILER: return "trailer";
      FORM_PROBE: return "section error";
      0: return "dropped by the reset";
      default: return $sformatf("forms %0h", form);
    endcase
  endfunction

  // Index of the first beat that differs from the packet in out.hex or drop.hex, -1 when equal
  function automatic int compare_pool(input bit use_drop, input int packet, input int number);
    int start = use_drop ? packet_drop_start[packet] : packet_out_start[packet];
    int length = use_drop ? packet_drop_length[packet] : packet_out_length[packet];
    logic [131:0] expected;
    for (int i = 0; i < length && i < packet_length; i++) begin
      expected = use_drop ? drop_pool[start + i] : out_pool[start + i];
      if (i == 0)
        expected[7:0] = 8'(number);
      if (packet_beat[i] != expected)
        return i;
    end
    if (packet_length != length)
      return (packet_length < length) ? packet_length : length;
    return -1;
  endfunction

  // Header with ABORTED and candidates without engine fields, no estimates
  function automatic int compare_aborted(input int packet, input int number);
    int start = packet_drop_start[packet];
    logic [131:0] reference = drop_pool[start];
    int candidates = int'(reference[12:8]);
    logic [131:0] expected;
    if (packet_length != 1 + candidates)
      return (packet_length < 1 + candidates) ? packet_length : 1 + candidates;
    expected = '0;
    expected[130] = candidates == 0;
    expected[7:0] = 8'(number);
    expected[12:8] = reference[12:8];
    expected[31:24] = reference[31:24];
    expected[HEADER_PRACH_ERROR] = reference[HEADER_PRACH_ERROR];
    expected[HEADER_DMRS_ERROR] = reference[HEADER_DMRS_ERROR];
    expected[HEADER_ABORTED] = 1'b1;
    if (packet_beat[0][23:21] <= 3'd4)
      expected[23:21] = packet_beat[0][23:21];
    if (packet_beat[0] != expected)
      return 0;
    for (int i = 1; i <= candidates; i++)
      if (packet_beat[i] != drop_pool[start + i])
        return i;
    return -1;
  endfunction

  // The out.hex packet cut short by an abort trailer inside its estimate beats
  function automatic int compare_trailer(input int packet, input int number);
    int start = packet_out_start[packet];
    int length = packet_out_length[packet];
    int candidates = int'(out_pool[start][12:8]);
    logic [131:0] expected;
    if (packet_length < 2 + candidates || packet_length > length)
      return (packet_length < 2 + candidates) ? packet_length : length;
    for (int i = 0; i < packet_length - 1; i++) begin
      expected = out_pool[start + i];
      if (i == 0)
        expected[7:0] = 8'(number);
      if (packet_beat[i] != expected)
        return i;
    end
    expected = '0;
    expected[130] = 1'b1;
    expected[129:128] = KIND_TRAILER;
    if (packet_beat[packet_length - 1] != expected)
      return packet_length - 1;
    return -1;
  endfunction

  function automatic int allowed_forms(input int r, output string reason);
    longint dmrs = record_dmrs[r];
    longint header_offer = packet_offered[0];
    longint last_offer = packet_offered[packet_length - 1];
    longint possible;
    longint certain;
    int state;
    int allowed = 0;
    if (dmrs < 0) begin
      reason = "no DMRS taken";
      return FORM_EXACT | FORM_DROP;
    end
    state = ready_state(dmrs);
    possible = first_possible_loss(dmrs);
    certain = first_certain_loss(dmrs);
    if (state != READY_YES)
      allowed |= FORM_DROP;
    if (state != READY_NO) begin
      if (certain == NEVER || certain > last_offer - REPORT_SLACK)
        allowed |= FORM_EXACT;
      if (possible <= header_offer + REPORT_SLACK)
        allowed |= FORM_ABORTED;
      if (possible <= last_offer && (certain == NEVER || certain >= header_offer - REPORT_SLACK))
        allowed |= FORM_TRAILER;
    end
    reason = "near a change";
    if (state == READY_YES)
      reason = "ready";
    else if (state == READY_NO)
      reason = "not ready";
    reason = $sformatf("first DMRS beat at %0d with VDD_MSG %s, loss possible from %0d, certain from %0d, header offered at %0d",
                       dmrs, reason,
                       possible == NEVER ? -1 : possible, certain == NEVER ? -1 : certain, header_offer);
    return allowed;
  endfunction

  function automatic void describe_mismatch(input int r, input int packet, input int allowed, input string reason);
    int index;
    bit use_drop = (allowed & FORM_EXACT) == 0 && (allowed & FORM_DROP) != 0;
    int start = use_drop ? packet_drop_start[packet] : packet_out_start[packet];
    int length = use_drop ? packet_drop_length[packet] : packet_out_length[packet];
    string file;
    string where;
    string got;
    string wanted;
    logic [131:0] expected;
    file = "out.hex";
    if (use_drop)
      file = "drop.hex";
    index = compare_pool(use_drop, packet, record_number[r]);
    if (index < 0)
      index = 0;
    expected = '0;
    if (index < length)
      expected = use_drop ? drop_pool[start + index] : out_pool[start + index];
    if (index == 0)
      expected[7:0] = 8'(record_number[r]);
    where = $sformatf("case %s packet %0d (occasion %0d) matches none of the allowed forms (%s, %s)",
                      case_name[run_case[record_run[r]]], record_packet[r], record_number[r], form_name(allowed), reason);
    got = "nothing";
    if (index < packet_length)
      got = $sformatf("tuser %0d tlast %0b data %h, accepted at cycle %0d", packet_beat[index][129:128],
                      packet_beat[index][130], packet_beat[index][127:0], packet_accepted[index]);
    wanted = "nothing";
    if (index < length)
      wanted = $sformatf("tuser %0d tlast %0b data %h", expected[129:128], expected[130], expected[127:0]);
    fail($sformatf("%s. Against %s, beat %0d of %0d (%0d expected): got %s, expected %s",
                   where, file, index, packet_length, length, got, wanted));
  endfunction

  function automatic void judge_packet();
    int r;
    int run;
    int packet;
    int allowed;
    int form;
    string reason;
    logic [131:0] header = packet_beat[0];
    logic [131:0] expected;
    longint last_accept = packet_accepted[packet_length - 1];
    if (records_open() == 0) begin
      fail($sformatf("packet of %0d beats with no occasion open, header %h", packet_length, header[127:0]));
      return;
    end
    r = record_head;
    record_head = (record_head + 1) % RECORD_MAX;
    if (header[129:128] != KIND_HEADER)
      fail($sformatf("packet opens with tuser %0d", header[129:128]));
    if (header[7:0] != 8'(record_number[r]))
      fail($sformatf("occasion number %0d, expected %0d", header[7:0], record_number[r]));
    if (header[HEADER_PRACH_ERROR] != record_prach_error[r])
      fail($sformatf("occasion %0d: PRACH_ERROR %0b where the section rules give %0b",
                     record_number[r], header[HEADER_PRACH_ERROR], record_prach_error[r]));
    form = 0;
    if (record_kind[r] == RECORD_PROBE) begin
      expected = '0;
      expected[130] = 1'b1;
      expected[7:0] = 8'(record_number[r]);
      expected[HEADER_PRACH_ERROR] = 1'b1;
      if (!record_prach_error[r])
        fail("bench probe occasion did not end in a section error");
      else if (packet_length != 1 || header != expected)
        fail($sformatf("section error occasion %0d: got %0d beats, header tuser %0d tlast %0b data %h, expected one beat %h",
                       record_number[r], packet_length, header[129:128], header[130], header[127:0], expected[127:0]));
      form = FORM_PROBE;
    end else begin
      run = record_run[r];
      packet = case_packet_base[run_case[run]] + record_packet[r];
      if (record_packet[r] >= case_packets[run_case[run]]) begin
        fail($sformatf("case %s: occasion %0d beyond the %0d packets of out.hex",
                       case_name[run_case[run]], record_packet[r], case_packets[run_case[run]]));
        return;
      end
      if (out_pool[packet_out_start[packet]][7:0] != 8'(record_packet[r]))
        fail($sformatf("case %s: out.hex numbers packet %0d as %0d",
                       case_name[run_case[run]], record_packet[r], out_pool[packet_out_start[packet]][7:0]));
      allowed = allowed_forms(r, reason);
      if ((allowed & FORM_EXACT) != 0 && compare_pool(1'b0, packet, record_number[r]) < 0)
        form = FORM_EXACT;
      else if ((allowed & FORM_DROP) != 0 && compare_pool(1'b1, packet, record_number[r]) < 0)
        form = FORM_DROP;
      else if ((allowed & FORM_ABORTED) != 0 && compare_aborted(packet, record_number[r]) < 0)
        form = FORM_ABORTED;
      else if ((allowed & FORM_TRAILER) != 0 && compare_trailer(packet, record_number[r]) < 0)
        form = FORM_TRAILER;
      else begin
        describe_mismatch(r, packet, allowed, reason);
        return;
      end
      if (form == FORM_EXACT && out_pool[packet_out_start[packet]][HEADER_DMRS_ERROR] != record_dmrs_error[r])
        fail($sformatf("case %s packet %0d: DMRS_ERROR in out.hex is %0b, the section rules give %0b",
                       case_name[run_case[run]], record_packet[r], out_pool[packet_out_start[packet]][HEADER_DMRS_ERROR],
                       record_dmrs_error[r]));
      if (record_packet[r] < 2)
        run_form[run][record_packet[r]] = form;
      if (record_packet[r] == 0) begin
        run_header[run] = packet_accepted[0];
        run_last[run] = last_accept;
        for (int i = 0; i < packet_length; i++)
          if (packet_beat[i][129:128] == KIND_ESTIMATE && run_first_estimate[run] < 0)
            run_first_estimate[run] = packet_accepted[i];
      end
      if (verbose)
        note($sformatf("case %s packet %0d (occasion %0d): %0d beats, %s", case_name[run_case[run]],
                       record_packet[r], record_number[r], packet_length, form_name(form)));
    end
    last_form = form;
    packets_completed++;
    note_event(IRQ_REPORT_DONE, last_accept, last_accept + 4);
    if (header[31:24] != 0) begin
      overflow_count++;
      note_event(IRQ_OVERFLOW, record_start[r], packet_accepted[0]);
    end
    if (form == FORM_ABORTED || form == FORM_TRAILER)
      note_event(IRQ_ABORT, record_dmrs[r], last_accept + 4);
  endfunction

  function automatic bit in_core_reset(input longint stamp);
    return stamp >= core_low_stamp && stamp <= core_high_stamp + 1;
  endfunction

  function automatic void monitor_egress(input longint stamp);
    logic [131:0] beat = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (stamp >= core_low_stamp + 4 && stamp <= core_high_stamp + 1) begin
      if (m_axis_tvalid)
        fail("m_axis_tvalid high during a core reset");
      if (s_axis_tready)
        fail("s_axis_tready high during a core reset");
    end
    if (stamp < armed_stamp || in_core_reset(stamp)) begin
      egress_pending = 1'b0;
      return;
    end
    if ($isunknown({m_axis_tvalid, s_axis_tready}))
      fail("unknown value on m_axis_tvalid or s_axis_tready");
    if (egress_pending) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (beat != pending_beat)
        fail($sformatf("egress beat changed while stalled: %h to %h", pending_beat[127:0], beat[127:0]));
    end else if (m_axis_tvalid)
      offer_stamp = stamp;
    egress_pending = m_axis_tvalid && !m_axis_tready;
    pending_beat = beat;
    if (m_axis_tvalid && m_axis_tready) begin
      egress_quiet = 0;
      if (packet_length >= BEAT_MAX) begin
        fail("egress packet longer than the bench buffer");
        packet_length = 0;
      end
      packet_beat[packet_length] = beat;
      packet_accepted[packet_length] = stamp;
      packet_offered[packet_length] = offer_stamp;
      packet_length++;
      if (m_axis_tlast) begin
        if (!unchecked)
          judge_packet();
        packet_length = 0;
      end
    end else if (records_open() != 0 && !(m_axis_tvalid && !m_axis_tready)) begin
      egress_quiet++;
      if (egress_quiet == wait_limit)
        fail($sformatf("no egress beat for %0d cycles with %0d occasions open", wait_limit, records_open()));
    end else
      egress_quiet = 0;
  endfunction

  function automatic void monitor_registers(input longint stamp);
    bit reset_acting = stamp >= reg_low_stamp + 6 && stamp <= reg_high_stamp + 2;
    bit in_reset = stamp >= reg_low_stamp && stamp <= reg_high_stamp + 2;
    smp_reg_stamp = stamp;
    smp_write_fire = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    smp_ar_fire = s_axil_arvalid && s_axil_arready;
    smp_b_fire = s_axil_bvalid && s_axil_bready;
    smp_r_fire = s_axil_rvalid && s_axil_rready;
    smp_bresp = s_axil_bresp;
    smp_rresp = s_axil_rresp;
    smp_rdata = s_axil_rdata;
    smp_irq = irq;
    if (reset_acting && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite ready high during a register reset");
    if (stamp < armed_stamp || in_reset)
      return;
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready != s_axil_wready)
      fail($sformatf("awready %0b and wready %0b differ", s_axil_awready, s_axil_wready));
    if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
      fail("address and data of a write taken apart");
  endfunction

  always @(sample_point) begin : sample
    longint stamp;
    stamp = cycle + 1;
    smp_in_fire = s_axis_tvalid && s_axis_tready;
    smp_out_valid = m_axis_tvalid;
    record_pins(stamp);
    monitor_egress(stamp);
    if (reg_clk == 1'b0)
      monitor_registers(stamp);
    if (cycle >= cycle_limit && cycle_limit > 0) begin
      fail($sformatf("global limit of %0d cycles reached", cycle_limit));
      cycle_limit = 0;
    end
  end

  function automatic longint next_reg_edge_stamp();
    return (reg_clk == 1'b0) ? cycle + 1 : cycle + 2;
  endfunction

  // TEST STATE
  localparam int ACTION_BLIP = 0;
  localparam int ACTION_CYCLE = 1;
  localparam int ACTION_MSG_RESET = 2;
  localparam int ACTION_POWER_UP = 3;
  localparam int RESET_CORE = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_MSG = 2;

  // timings of a clean occasion, counted from its first beat
  int          reference_dmrs_first = 0;
  int          reference_dmrs_last = 0;
  int          reference_header = 0;
  int          reference_estimate = 0;
  int          reference_last = 0;
  int          reference_passes = 0;
  logic [31:0] sweep_value;
  longint      sweep_stamp;
  longint      release_stamp;

  // SEQUENCES
  // Timed tasks live in a class so that Verilator keeps them as
  // coroutines instead of inlining every call.
  class Sequences;

    // CLOCK STEPS
    static task next_core();
      @(negedge core_clk);
    endtask

    static task core_steps(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    // The drive point before a rising edge of reg_clk
    static task next_reg();
      do
        @(negedge core_clk);
      while (reg_clk !== 1'b0);
    endtask

    static task reg_steps(input int count);
      repeat (count) next_reg();
    endtask

    // AXI4-LITE MASTER
    static task reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      int waited = 0;
      int epoch;
      while (write_busy)
        next_reg();
      write_busy = 1'b1;
      next_reg();
      drive_axil_awaddr = address;
      drive_axil_wdata = data;
      drive_axil_wstrb = strobe;
      drive_axil_awvalid = 1'b1;
      drive_axil_wvalid = 1'b1;
      drive_axil_bready = 1'b1;
      do begin
        next_reg();
        waited++;
        if (waited == REG_WAIT_LIMIT)
          fail($sformatf("write to %h not taken in %0d reg_clk cycles", address, REG_WAIT_LIMIT));
      end while (!smp_write_fire && waited < REG_WAIT_LIMIT);
      write_accept = smp_reg_stamp;
      drive_axil_awvalid = 1'b0;
      drive_axil_wvalid = 1'b0;
      apply_write(address, data, strobe, write_accept);
      epoch = reg_reset_epoch;
      waited = 0;
      while (waited < REG_WAIT_LIMIT && epoch == reg_reset_epoch) begin
        if (smp_b_fire && smp_reg_stamp > write_accept)
          break;
        next_reg();
        waited++;
      end
      if (epoch == reg_reset_epoch) begin
        if (waited == REG_WAIT_LIMIT)
          fail($sformatf("no write response for %h in %0d reg_clk cycles", address, REG_WAIT_LIMIT));
        else if (smp_bresp != 2'b00)
          fail($sformatf("write to %h answered with bresp %0d", address, smp_bresp));
      end
      write_response = smp_reg_stamp;
      drive_axil_bready = 1'b0;
      write_busy = 1'b0;
    endtask

    static task reg_read(input logic [7:0] address, output logic [31:0] data);
      int waited = 0;
      int epoch;
      while (read_busy)
        next_reg();
      read_busy = 1'b1;
      next_reg();
      drive_axil_araddr = address;
      drive_axil_arvalid = 1'b1;
      drive_axil_rready = 1'b1;
      do begin
        next_reg();
        waited++;
        if (waited == REG_WAIT_LIMIT)
          fail($sformatf("read of %h not taken in %0d reg_clk cycles", address, REG_WAIT_LIMIT));
      end while (!smp_ar_fire && waited < REG_WAIT_LIMIT);
      read_accept = smp_reg_stamp;
      drive_axil_arvalid = 1'b0;
      epoch = reg_reset_epoch;
      waited = 0;
      data = '0;
      do begin
        next_reg();
        waited++;
      end while (!(smp_r_fire && smp_reg_stamp > read_accept) && waited < REG_WAIT_LIMIT && epoch == reg_reset_epoch);
      if (epoch == reg_reset_epoch) begin
        if (waited == REG_WAIT_LIMIT)
          fail($sformatf("no read data for %h in %0d reg_clk cycles", address, REG_WAIT_LIMIT));
        else if (smp_rresp != 2'b00)
          fail($sformatf("read of %h answered with rresp %0d", address, smp_rresp));
        data = smp_rdata;
      end
      drive_axil_rready = 1'b0;
      read_busy = 1'b0;
    endtask

    static task expect_register(input logic [7:0] address, input logic [31:0] expected);
      logic [31:0] value;
      reg_read(address, value);
      if (!register_matches(address, value, expected))
        fail($sformatf("%s: register %h reads %h, expected %h", step, address, value, expected));
    endtask

    static task write_occasion_registers(input logic [31:0] occ_cfg, input logic [31:0] roots,
                                            input logic [31:0] dmrs_cfg, input logic [31:0] act_thr, input bit always_write = 1'b0);
      bit wrote = 1'b0;
      if (always_write || register_value[ADDR_OCC_CFG[7:2]] != occ_cfg) begin
        reg_write(ADDR_OCC_CFG, occ_cfg);
        wrote = 1'b1;
      end
      if (always_write || register_value[ADDR_ROOTS[7:2]] != roots) begin
        reg_write(ADDR_ROOTS, roots);
        wrote = 1'b1;
      end
      if (always_write || register_value[ADDR_DMRS_CFG[7:2]] != dmrs_cfg) begin
        reg_write(ADDR_DMRS_CFG, dmrs_cfg);
        wrote = 1'b1;
      end
      if (always_write || register_value[ADDR_ACT_THR[7:2]] != act_thr) begin
        reg_write(ADDR_ACT_THR, act_thr);
        wrote = 1'b1;
      end
      // The next beat may be taken four core cycles after the last write
      // response, the earliest edge at which the new values must apply.
      if (wrote)
        ingress_not_before = write_response + 4;
    endtask

    static task write_segment(input int segment, input bit always_write = 1'b0);
      write_occasion_registers(segment_occ_cfg[segment], segment_roots[segment], segment_dmrs_cfg[segment],
                               segment_act_thr[segment], always_write);
    endtask

    // RESETS AND POWER
    static task core_reset_begin();
      drive_core_rst_n = 1'b0;
      core_low_stamp = cycle + 1;
      core_high_stamp = NEVER;
      ingress_flush = 1'b1;
    endtask

    // Everything in flight is dropped and the counters restart at the end of a core reset, while IRQ_STATUS keeps its bits
    static task core_reset_end();
      drive_core_rst_n = 1'b1;
      core_high_stamp = cycle + 1;
      record_head = record_tail;
      parse_state = PARSE_IDLE;
      occasion_count = 0;
      packet_length = 0;
      egress_pending = 1'b0;
      section_errors = 0;
      overflow_count = 0;
      packets_completed = 0;
      unchecked = 1'b0;
    endtask

    static task reg_reset_begin();
      drive_reg_rst_n = 1'b0;
      reg_low_stamp = next_reg_edge_stamp();
      reg_high_stamp = NEVER;
      reg_reset_epoch++;
    endtask

    static task reg_reset_end();
      drive_reg_rst_n = 1'b1;
      reg_high_stamp = next_reg_edge_stamp();
      reset_registers();
      clear_irq_history(reg_high_stamp + 4, 4'hF);
    endtask

    static task core_reset_pulse(input int length = 8);
      next_core();
      core_reset_begin();
      core_steps(length);
      core_reset_end();
    endtask

    static task reg_reset_pulse(input int length = 4);
      next_reg();
      reg_reset_begin();
      reg_steps(length);
      reg_reset_end();
    endtask

    static task msg_reset_pulse(input int length = 8);
      next_core();
      drive_pwr_msg_rst_n = 1'b0;
      core_steps(length);
      drive_pwr_msg_rst_n = 1'b1;
    endtask

    static task isolation_blip(input int length);
      next_core();
      drive_pwr_iso_en = 1'b1;
      core_steps(length);
      drive_pwr_iso_en = 1'b0;
    endtask

    static task power_down();
      next_core();
      drive_pwr_iso_en = 1'b1;
      core_steps(2);
      drive_pwr_msg_rst_n = 1'b0;
    endtask

    static task power_up();
      next_core();
      drive_pwr_msg_rst_n = 1'b1;
      core_steps(2);
      drive_pwr_iso_en = 1'b0;
    endtask

    static task power_cycle(input int off_length);
      power_down();
      core_steps(off_length);
      power_up();
    endtask

    // TRAFFIC
    static task queue_segment(input int run, input int segment, input int first = 0, input int count = -1);
      int last = count < 0 ? segment_beats[segment] : first + count;
      for (int i = first; i < last; i++) begin
        ingress_queue.push_back(in_pool[segment_in_base[segment] + i]);
        ingress_tags.push_back(run * 1024 + segment);
      end
    endtask

    static task queue_probe(input logic [2:0] user, input bit last, input int length = 1);
      logic [99:0] beat;
      for (int i = 0; i < length; i++) begin
        beat = {last && (i == length - 1), user, random_word(), random_word(), random_word()};
        ingress_queue.push_back(beat);
        ingress_tags.push_back(-1);
      end
    endtask

    static task wait_ingress_empty();
      while (ingress_queue.size() != 0 || ingress_valid)
        next_core();
    endtask

    static task wait_first_accept(input int run);
      longint start = cycle;
      while (run_first_accept[run] < 0) begin
        next_core();
        if (cycle - start > wait_limit) begin
          fail("first beat of a case not taken");
          return;
        end
      end
    endtask

    // Sends every segment of a case, each after its parameters are written
    static task send_case(input int case_index, output int run);
      int base = case_segment_base[case_index];
      run = new_run(case_index);
      for (int s = 0; s < case_segments[case_index]; s++) begin
        write_segment(base + s);
        queue_segment(run, base + s);
        wait_ingress_empty();
      end
    endtask

    static task drain();
      longint start = cycle;
      wait_ingress_empty();
      while (records_open() != 0 || packet_length != 0) begin
        next_core();
        if (cycle - start > 4 * wait_limit) begin
          fail($sformatf("%s: %0d occasions still open", step, records_open()));
          return;
        end
      end
      core_steps(300);
    endtask

    static task check_run_complete(input int run);
      if (run_occasions[run] != case_packets[run_case[run]])
        fail($sformatf("case %s: the section rules give %0d occasions, out.hex holds %0d packets",
                       case_name[run_case[run]], run_occasions[run], case_packets[run_case[run]]));
    endtask

    static task run_case_exact(input int case_index);
      int run;
      send_case(case_index, run);
      step = case_name[case_index];
      drain();
      check_run_complete(run);
    endtask

    // QUIET CHECKS
    static task check_irq_line(input logic [3:0] status);
      reg_steps(4);
      if (smp_irq != |(status & irq_enable()))
        fail($sformatf("irq %0b with IRQ_STATUS %h and IRQ_ENABLE %h", smp_irq, status, irq_enable()));
    endtask

    static task check_quiet();
      logic [31:0] value;
      logic [31:0] errors;
      int expected;
      int ready;
      reg_read(ADDR_STATUS, value);
      if (!value[0])
        fail($sformatf("%s: STATUS.IDLE low with nothing in flight", step));
      ready = ready_state(read_accept);
      if (ready != READY_UNKNOWN && value[1] != (ready == READY_YES))
        fail($sformatf("%s: STATUS.MSG_READY %0b, expected %0b", step, value[1], ready == READY_YES));
      reg_read(ADDR_OCC_COUNT, value);
      if (value != 32'(packets_completed))
        fail($sformatf("%s: OCC_COUNT %0d, expected %0d", step, value, packets_completed));
      errors = {16'(overflow_count > 65535 ? 65535 : overflow_count), 16'(section_errors > 65535 ? 65535 : section_errors)};
      reg_read(ADDR_ERR_COUNT, value);
      if (value != errors)
        fail($sformatf("%s: ERR_COUNT %h, expected %h (%0d section errors, %0d overflows)", step, value, errors,
                       section_errors, overflow_count));
      reg_read(ADDR_IRQ_STATUS, value);
      for (int i = 0; i < 4; i++) begin
        expected = expected_irq_bit(i);
        if (expected != 2 && value[i] != expected[0])
          fail($sformatf("%s: IRQ_STATUS bit %0d is %0b, expected %0d", step, i, value[i], expected));
      end
      if (value[31:4] != 0)
        fail($sformatf("%s: IRQ_STATUS reads %h", step, value));
      check_irq_line(value[3:0]);
    endtask

    static task clear_irq_status();
      reg_write(ADDR_IRQ_STATUS, 32'hF);
    endtask

    // SET-UP
    static task start_device(input bit msg_off);
      drive_pwr_iso_en = msg_off;
      drive_pwr_msg_rst_n = 1'b0;
      drive_core_rst_n = 1'b0;
      drive_reg_rst_n = 1'b0;
      reset_registers();
      for (int i = 0; i < 4; i++) begin
        event_low[i] = -NEVER;
        event_high[i] = -NEVER;
        clear_stamp[i] = 0;
      end
      while (cycle < 8)
        next_core();
      drive_core_rst_n = 1'b1;
      core_high_stamp = cycle + 1;
      drive_reg_rst_n = 1'b1;
      reg_high_stamp = next_reg_edge_stamp();
      if (!msg_off)
        drive_pwr_msg_rst_n = 1'b1;
      armed_stamp = cycle + 4;
      egress_enabled = 1'b1;
      core_steps(24);
    endtask

    static task finish_run();
      step = "end of run";
      drain();
      check_quiet();
      if (verbose && closest_write != NEVER)
        note($sformatf("closest first beat to a parameter write: %0d cycles after its response", closest_write));
      if (failures == 0) begin
        $display("BENCH PASS");
        clock_running = 1'b0;
      end else
        $finish;
    endtask

    static task measure_reference(input int case_index);
      int run;
      send_case(case_index, run);
      step = "reference occasion";
      drain();
      check_run_complete(run);
      if (run_form[run][0] != FORM_EXACT)
        fail("reference occasion not exact");
      reference_dmrs_first = int'(run_dmrs_first[run] - run_first_accept[run]);
      reference_dmrs_last = int'(run_dmrs_last[run] - run_first_accept[run]);
      reference_header = int'(run_header[run] - run_first_accept[run]);
      reference_estimate = int'((run_first_estimate[run] < 0 ? run_last[run] : run_first_estimate[run]) - run_first_accept[run]);
      reference_last = int'(run_last[run] - run_first_accept[run]);
      note($sformatf("reference %s: DMRS %0d to %0d, header %0d, first estimate %0d, last beat %0d",
                     case_name[case_index], reference_dmrs_first, reference_dmrs_last, reference_header,
                     reference_estimate, reference_last));
    endtask

    // TEST: WORKLOAD
    static task test_workload();
      int workload;
      int run;
      longint occasion_cycles;
      cycle_limit = 1200000;
      wait_limit = 450000;
      ingress_limit = 450000;
      load_case("workload", workload);
      start_device(1'b0);
      send_case(workload, run);
      step = "workload";
      drain();
      check_run_complete(run);
      occasion_cycles = run_last[run] - run_first_accept[run];
      $display("FIGURE occasion_cycles %0d", occasion_cycles);
      // The window opens at the edge that takes the last PRACH beat of occasion 2,
      // when its correlation starts and the passes of occasion 1 can run, and
      // closes at the edge that takes the header of occasion 1, when its passes
      // have ended.
      if (run_second_prach_end[run] < 0)
        fail("occasion 2 of the workload never completed its PRACH section");
      else begin
        $display("FIGURE power_window_start_ns %0.3f", edge_ns(run_second_prach_end[run]));
        $display("FIGURE power_window_end_ns %0.3f", edge_ns(run_header[run]));
        if (run_header[run] <= run_second_prach_end[run])
          note("occasion 1 was reported before occasion 2 started its correlation");
      end
      for (int p = 0; p < 2; p++)
        if (run_form[run][p] != FORM_EXACT)
          fail($sformatf("workload packet %0d not exact", p));
      finish_run();
    endtask

    // TEST: BASIC
    static task test_basic();
      int small_case;
      int nodmrs;
      cycle_limit = 150000;
      load_case("small", small_case);
      load_case("small_nodmrs", nodmrs);
      start_device(1'b0);
      step = "after reset";
      check_quiet();
      run_case_exact(small_case);
      run_case_exact(nodmrs);
      run_case_exact(small_case);
      step = "after three occasions";
      check_quiet();
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      step = "REPORT_DONE enabled";
      check_quiet();
      clear_irq_status();
      step = "IRQ_STATUS cleared";
      check_quiet();
      finish_run();
    endtask

    // TEST: MSG_OFF
    static task test_msg_off();
      int small_case;
      int multi;
      cycle_limit = 350000;
      load_case("small", small_case);
      load_case("multi", multi);
      start_device(1'b1);
      verbose = 1'b1;
      run_case_exact(small_case);
      run_case_exact(multi);
      step = "VDD_MSG off";
      check_quiet();
      finish_run();
    endtask

    // TEST: STALLS
    static task test_stalls();
      int multi;
      int small_case;
      int run_a;
      int run_b;
      longint stall_end;
      cycle_limit = 550000;
      load_case("multi", multi);
      load_case("small", small_case);
      start_device(1'b0);
      ingress_gap_percent = 35;
      egress_ready_percent = 55;
      egress_stall_per_mille = 4;
      egress_stall_max = 400;
      run_case_exact(multi);
      ingress_gap_percent = 60;
      egress_ready_percent = 20;
      egress_stall_per_mille = 20;
      egress_stall_max = 3000;
      run_case_exact(small_case);
      step = "random stalls";
      check_quiet();
      // a long stall while two more occasions arrive
      ingress_gap_percent = 0;
      egress_stall_per_mille = 0;
      egress_manual = 1'b1;
      egress_manual_ready = 1'b0;
      ingress_limit = 200000;
      write_segment(case_segment_base[small_case]);
      run_a = new_run(small_case);
      run_b = new_run(small_case);
      queue_segment(run_a, case_segment_base[small_case]);
      queue_segment(run_b, case_segment_base[small_case]);
      core_steps(60000);
      stall_end = cycle;
      egress_manual = 1'b0;
      egress_ready_percent = 100;
      step = "long stall";
      drain();
      check_run_complete(run_a);
      check_run_complete(run_b);
      if (run_prach_end[run_b] < 0 || run_prach_end[run_b] > stall_end)
        fail("PRACH section of the second occasion not taken during the egress stall");
      if (run_dmrs_first[run_b] <= run_last[run_a])
        fail($sformatf("first DMRS beat of the second occasion taken at %0d, before the first was reported at %0d",
                       run_dmrs_first[run_b], run_last[run_a]));
      finish_run();
    endtask

    // TEST: MALFORMED
    // A PRACH section that breaks before its 139th beat, or a stray DMRS
    // section. The first beat of a PRACH section is always well formed.
    static task queue_fuzz_section();
      int length;
      int error_at;
      int error_kind;
      logic [2:0] user;
      if (random_below(4) == 0) begin
        length = random_range(1, 12);
        for (int i = 0; i < length; i++)
          queue_probe({2'(random_below(4)), 1'b1}, i == length - 1);
        return;
      end
      length = random_range(1, 60);
      error_kind = length == 1 ? 0 : random_below(3);
      error_at = error_kind == 0 ? random_below(length) : random_range(1, length - 1);
      for (int i = 0; i < length; i++) begin
        user = 3'b000;
        if (i == error_at && error_kind == 1)
          user = {2'(random_range(1, 3)), 1'b0};
        else if (i == error_at && error_kind == 2)
          user = 3'b001;
        else if (i > error_at)
          user = 3'(random_below(8));
        if (i == error_at && error_kind == 0) begin
          queue_probe(user, 1'b1);
          return;
        end
        queue_probe(user, i == length - 1);
      end
    endtask

    static task test_malformed();
      int malformed;
      int small_case;
      int run;
      int strays_before;
      cycle_limit = 650000;
      load_case("malformed", malformed);
      load_case("small", small_case);
      start_device(1'b0);
      verbose = 1'b1;
      strays_before = strays;
      send_case(malformed, run);
      step = "malformed";
      drain();
      check_run_complete(run);
      note($sformatf("malformed: %0d section errors, %0d of them stray DMRS sections", section_errors, strays - strays_before));
      step = "malformed case";
      check_quiet();
      verbose = 1'b0;
      // random broken sections under stalls, enough occasions to wrap the number
      ingress_gap_percent = 25;
      egress_ready_percent = 70;
      for (int i = 0; i < 400; i++)
        queue_fuzz_section();
      step = "random broken sections";
      drain();
      if (occasion_count < 260)
        fail($sformatf("only %0d occasions, the number did not wrap", occasion_count));
      ingress_gap_percent = 0;
      egress_ready_percent = 100;
      step = "random broken sections";
      check_quiet();
      // one-beat stray sections until SECTION_ERRORS saturates
      for (int i = 0; i < 65540; i++)
        queue_probe(3'b001, 1'b1);
      step = "stray sections";
      drain();
      step = "saturated SECTION_ERRORS";
      check_quiet();
      run_case_exact(small_case);
      finish_run();
    endtask

    // TEST: CANDIDATES
    static task test_candidates();
      int zero;
      int overflow;
      int strong_case;
      int crowded;
      cycle_limit = 280000;
      load_case("zero_cand", zero);
      load_case("overflow", overflow);
      load_case("strong", strong_case);
      load_case("crowded", crowded);
      start_device(1'b0);
      verbose = 1'b1;
      run_case_exact(zero);
      step = "zero candidates";
      check_quiet();
      run_case_exact(overflow);
      if (overflow_count == 0)
        fail("overflow case produced no header with detections beyond 16");
      step = "overflow";
      check_quiet();
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      step = "OVERFLOW enabled";
      check_quiet();
      reg_write(ADDR_IRQ_STATUS, 32'h2);
      step = "OVERFLOW cleared";
      check_quiet();
      run_case_exact(zero);
      run_case_exact(overflow);
      run_case_exact(strong_case);
      step = "second pass";
      check_quiet();

      // Pass 2 estimates from a cancelled residual
      run_case_exact(crowded);
      step = "crowded";
      check_quiet();
      finish_run();
    endtask

    // TEST: ISO
    static task power_action(input int action, input int length);
      case (action)
        ACTION_BLIP: isolation_blip(length);
        ACTION_CYCLE: power_cycle(length);
        ACTION_MSG_RESET: msg_reset_pulse(length);
        ACTION_POWER_UP: power_up();
        default: ;
      endcase
    endtask

    // One occasion with a power action at a time counted from its first beat
    static task power_trial(input int case_index, input int action, input int offset, input int length, input int expected_form);
      int run;
      if (action == ACTION_POWER_UP) begin
        power_down();
        core_steps(30);
      end
      run = new_run(case_index);
      queue_segment(run, case_segment_base[case_index]);
      wait_first_accept(run);
      core_steps(offset);
      power_action(action, length);
      drain();
      check_run_complete(run);
      note($sformatf("trial %s: action at %0d, packet %s", step, offset, form_name(run_form[run][0])));
      if (expected_form != 0 && (run_form[run][0] & expected_form) == 0)
        fail($sformatf("trial %s: packet %s, the trial aims at %s", step, form_name(run_form[run][0]), form_name(expected_form)));
      core_steps(40);
    endtask

    static task test_iso();
      int small_case;
      int run_a;
      int run_b;
      int prach_beats;
      int passes;
      cycle_limit = 850000;
      load_case("small", small_case);
      start_device(1'b0);
      write_segment(case_segment_base[small_case]);
      measure_reference(small_case);
      // without VDD_MSG at the DMRS the header leaves as soon as detection ends
      step = "dropped reference";
      power_trial(small_case, ACTION_CYCLE, reference_dmrs_first - 40, 80, FORM_DROP);
      reference_passes = int'(run_header[runs_used - 1] - run_first_accept[runs_used - 1]);
      passes = reference_header - reference_passes;
      note($sformatf("passes take about %0d cycles", passes));
      if (passes < 40)
        note("passes too short to place an action inside them");
      // raising isolation in each phase
      step = "blip in PRACH";
      power_trial(small_case, ACTION_BLIP, 20, 10, FORM_EXACT);
      step = "blip before DMRS";
      power_trial(small_case, ACTION_BLIP, reference_dmrs_first - 10, 10, FORM_DROP);
      step = "power off in DMRS";
      power_trial(small_case, ACTION_CYCLE, reference_dmrs_first + 30, 40, FORM_ABORTED);
      step = "power off in correlation";
      power_trial(small_case, ACTION_CYCLE, (reference_dmrs_last + reference_passes) / 2, 40, FORM_ABORTED);
      step = "blip in passes";
      power_trial(small_case, ACTION_BLIP, reference_passes + passes / 2, 10, FORM_ABORTED);
      run_case_exact(small_case);
      if (run_form[runs_used - 1][0] != FORM_EXACT)
        fail("occasion after an aborted one not exact");
      step = "blip early in passes";
      power_trial(small_case, ACTION_BLIP, reference_passes + 8, 10, FORM_ABORTED);
      step = "VDD_MSG reset in passes";
      power_trial(small_case, ACTION_MSG_RESET, reference_passes + passes / 2, 8, FORM_ABORTED);
      step = "power off at header";
      power_trial(small_case, ACTION_CYCLE, reference_header, 40, FORM_ABORTED | FORM_TRAILER);
      step = "blip in estimates";
      power_trial(small_case, ACTION_BLIP, (reference_estimate + reference_last) / 2, 10, FORM_TRAILER);
      step = "blip at last estimate";
      power_trial(small_case, ACTION_BLIP, reference_last - 3, 10, 0);
      step = "blip after report";
      power_trial(small_case, ACTION_BLIP, reference_last + 30, 10, FORM_EXACT);
      // lowering isolation in each phase
      step = "power up in PRACH";
      power_trial(small_case, ACTION_POWER_UP, 20, 0, FORM_EXACT);
      step = "power up in DMRS";
      power_trial(small_case, ACTION_POWER_UP, reference_dmrs_first + 20, 0, FORM_DROP);
      step = "power up in passes";
      power_trial(small_case, ACTION_POWER_UP, reference_passes + 10, 0, FORM_DROP);
      step = "power up at header";
      power_trial(small_case, ACTION_POWER_UP, reference_passes, 0, FORM_DROP);
      // an aborted occasion must free the engine for the one behind it
      run_a = new_run(small_case);
      run_b = new_run(small_case);
      queue_segment(run_a, case_segment_base[small_case]);
      queue_segment(run_b, case_segment_base[small_case]);
      wait_first_accept(run_a);
      core_steps(reference_passes + passes / 2);
      isolation_blip(10);
      step = "abort under a waiting occasion";
      drain();
      check_run_complete(run_a);
      check_run_complete(run_b);
      note($sformatf("overlapped pair: %s then %s", form_name(run_form[run_a][0]), form_name(run_form[run_b][0])));
      if (run_form[run_a][0] != FORM_ABORTED)
        fail("occasion aborted in its passes was not reported as aborted");
      // the same with the DMRS of the second occasion held until VDD_MSG is back
      run_a = new_run(small_case);
      run_b = new_run(small_case);
      prach_beats = 139 * (int'(segment_occ_cfg[case_segment_base[small_case]][1:0]) + 1);
      queue_segment(run_a, case_segment_base[small_case]);
      queue_segment(run_b, case_segment_base[small_case], 0, prach_beats);
      wait_first_accept(run_a);
      core_steps(reference_passes + passes / 2);
      isolation_blip(10);
      core_steps(40);
      queue_segment(run_b, case_segment_base[small_case], prach_beats);
      drain();
      check_run_complete(run_a);
      check_run_complete(run_b);
      note($sformatf("overlapped pair, second DMRS held: %s then %s", form_name(run_form[run_a][0]), form_name(run_form[run_b][0])));
      if (run_form[run_a][0] != FORM_ABORTED || run_form[run_b][0] != FORM_EXACT)
        fail("an aborted occasion did not leave the engine to the occasion behind it");
      step = "isolation trials";
      check_quiet();
      reg_write(ADDR_IRQ_ENABLE, 32'h8);
      step = "ABORT enabled";
      check_quiet();
      reg_write(ADDR_IRQ_STATUS, 32'h8);
      step = "ABORT cleared";
      check_quiet();
      run_case_exact(small_case);
      finish_run();
    endtask

    // TEST: RESETS
    // Random register writes and partial traffic leave the device in some
    // state. Their reports are not judged, and a core reset must end them.
    static task scramble(input int small_case);
      int run;
      logic [7:0] address;
      int beats;
      unchecked = 1'b1;
      for (int i = 0; i < 24; i++) begin
        address = 8'(random_below(64) * 4);
        reg_write(address, random_word(), 4'(random_range(1, 15)));
      end
      egress_ready_percent = 50;
      run = new_run(small_case);
      beats = random_range(40, 300);
      for (int i = 0; i < beats; i++) begin
        ingress_queue.push_back(in_pool[segment_in_base[case_segment_base[small_case]] + i]);
        ingress_tags.push_back(run * 1024 + case_segment_base[small_case]);
      end
      queue_fuzz_section();
      core_steps(random_range(20, 200));
    endtask

    static task probe_after_core_reset();
      drain();
      if (last_form != FORM_PROBE || packets_completed != 1)
        fail($sformatf("%s: the beat offered right after the reset gave no section error report", step));
      else if (verbose)
        note($sformatf("%s: beat taken %0d cycles after drive_core_rst_n rose", step, probe_start - core_high_stamp));
    endtask

    // A write and a read offered from the first cycle after a register reset
    static task access_after_reg_reset();
      logic [31:0] id;
      fork
        reg_write(ADDR_ACT_THR, 32'h0000_5A5A);
        reg_read(ADDR_ID, id);
      join
      if (id != RESET_ID)
        fail($sformatf("%s: ID reads %h in the first cycle after the reset", step, id));
      if (verbose)
        note($sformatf("%s: read taken %0d core cycles after drive_reg_rst_n rose", step, read_accept - reg_high_stamp));
      expect_register(ADDR_ROOTS, RESET_ROOTS);
      expect_register(ADDR_DMRS_CFG, RESET_DMRS_CFG);
      expect_register(ADDR_IRQ_ENABLE, 32'h0);
      expect_register(ADDR_ACT_THR, 32'h0000_5A5A);
    endtask

    // Core reset with an ingress beat offered from the first cycle after it
    static task core_reset_with_probe(input int length = 8);
      next_core();
      core_reset_begin();
      core_steps(length);
      queue_probe(3'b000, 1'b1);
      core_reset_end();
    endtask

    // An occasion with a reset pulse at a time counted from its first beat
    static task reset_trial(input int small_case, input int kind, input int offset);
      int run;
      write_segment(case_segment_base[small_case]);
      run = new_run(small_case);
      queue_segment(run, case_segment_base[small_case]);
      wait_first_accept(run);
      core_steps(offset);
      case (kind)
        RESET_CORE: begin
          core_reset_with_probe(8);
          probe_after_core_reset();
        end
        RESET_REG: begin
          reg_reset_pulse(4);
          access_after_reg_reset();
          drain();
          check_run_complete(run);
          if (run_form[run][0] != FORM_EXACT)
            fail($sformatf("%s: occasion disturbed by the register reset", step));
        end
        default: begin
          msg_reset_pulse(8);
          drain();
          check_run_complete(run);
        end
      endcase
      note($sformatf("trial %s at %0d: %s", step, offset, form_name(kind == RESET_CORE ? 0 : run_form[run][0])));
      check_quiet();
    endtask

    static task phase_references(input int small_case, output int phases [7]);
      write_segment(case_segment_base[small_case]);
      measure_reference(small_case);
      step = "dropped reference";
      power_trial(small_case, ACTION_CYCLE, reference_dmrs_first - 40, 80, FORM_DROP);
      reference_passes = int'(run_header[runs_used - 1] - run_first_accept[runs_used - 1]);
      note($sformatf("header without passes at %0d", reference_passes));
      phases[0] = 20;
      phases[1] = reference_dmrs_first + 20;
      phases[2] = (reference_dmrs_last + reference_passes) / 2;
      phases[3] = (reference_passes + reference_header) / 2;
      phases[4] = reference_header;
      phases[5] = (reference_estimate + reference_last) / 2;
      phases[6] = reference_last + 20;
    endtask

    static task test_resets();
      int small_case;
      string kinds [3];
      string phase_names [7];
      int phases [7];
      cycle_limit = 850000;
      kinds[0] = "core";
      kinds[1] = "register";
      kinds[2] = "VDD_MSG";
      phase_names[0] = "PRACH";
      phase_names[1] = "DMRS";
      phase_names[2] = "correlation";
      phase_names[3] = "passes";
      phase_names[4] = "header";
      phase_names[5] = "estimates";
      phase_names[6] = "after report";
      load_case("small", small_case);
      start_device(1'b0);
      phase_references(small_case, phases);

      // core reset alone in scrambled traffic
      scramble(small_case);
      core_reset_with_probe(8);
      egress_ready_percent = 100;
      step = "core reset in scrambled traffic";
      probe_after_core_reset();
      step = "core reset in scrambled traffic";
      check_quiet();

      // each reset alone in each phase of an occasion
      for (int k = RESET_CORE; k <= RESET_MSG; k++)
        for (int p = 0; p < 7; p++) begin
          step = $sformatf("%s reset in %s", kinds[k], phase_names[p]);
          reset_trial(small_case, k, phases[p]);
        end

      // all resets together in scrambled traffic
      scramble(small_case);
      next_core();
      core_reset_begin();
      reg_reset_begin();
      drive_pwr_msg_rst_n = 1'b0;
      core_steps(8);
      queue_probe(3'b000, 1'b1);
      drive_pwr_msg_rst_n = 1'b1;
      reg_reset_end();
      core_reset_end();
      egress_ready_percent = 100;
      step = "all resets";
      fork
        access_after_reg_reset();
        probe_after_core_reset();
      join
      check_quiet();
      write_segment(case_segment_base[small_case], 1'b1);
      run_case_exact(small_case);
      step = "clean occasion after all resets";
      check_quiet();
      finish_run();
    endtask

    // TEST: TRANSFER
    // A parameter write whose register-to-core transfer meets a reset pulse in
    // each core cycle around it. The registers first hold other values, so a
    // stale core copy shows in the occasion that follows.
    static task transfer_trial(input int small_case, input int kind, input int offset);
      int segment = case_segment_base[small_case];
      logic [31:0] value;
      string what;
      what = $sformatf("reset at %0d cycles from an OCC_CFG write", offset);
      what = kind == RESET_CORE ? {"core ", what} : {"register ", what};
      write_occasion_registers(segment_occ_cfg[segment] ^ 32'h0000_0130, random_word(), random_word(), random_word());
      write_occasion_registers(register_value[ADDR_OCC_CFG[7:2]], segment_roots[segment], segment_dmrs_cfg[segment],
                               segment_act_thr[segment]);
      next_reg();
      fork
        begin
          core_steps(2);
          reg_write(ADDR_OCC_CFG, segment_occ_cfg[segment]);
        end
        begin
          core_steps(4 + offset);
          if (kind == RESET_CORE) begin
            core_reset_begin();
            core_steps(8);
            queue_probe(3'b000, 1'b1);
            core_reset_end();
          end else begin
            reg_reset_begin();
            core_steps(8);
            reg_reset_end();
          end
        end
      join
      step = what;
      if (kind == RESET_CORE)
        probe_after_core_reset();
      else begin
        reg_read(ADDR_OCC_CFG, value);
        if (value != segment_occ_cfg[segment] && value != RESET_OCC_CFG)
          fail($sformatf("%s: OCC_CFG reads %h", what, value));
        register_value[ADDR_OCC_CFG[7:2]] = value;
        expect_register(ADDR_ROOTS, RESET_ROOTS);
        if (value == RESET_OCC_CFG)
          what = {what, ", write lost to the reset"};
        else
          what = {what, ", write kept"};
      end
      write_segment(segment, kind == RESET_REG);
      run_case_exact(small_case);
      note($sformatf("trial %s done", what));
    endtask

    static task test_transfer();
      int small_case;
      cycle_limit = 1100000;
      load_case("small", small_case);
      start_device(1'b0);
      write_segment(case_segment_base[small_case]);
      run_case_exact(small_case);
      for (int kind = RESET_CORE; kind <= RESET_REG; kind++)
        for (int offset = -4; offset <= 8; offset++)
          transfer_trial(small_case, kind, offset);
      step = "transfer trials";
      check_quiet();
      finish_run();
    endtask

    // TEST: OVERLAP
    static task register_noise(input int count, input int spacing, input bit with_resets);
      logic [7:0] address;
      for (int i = 0; i < count; i++) begin
        core_steps(random_range(spacing / 2, spacing));
        if (with_resets && random_below(3) == 0)
          reg_reset_pulse(4);
        else begin
          address = 8'(4 * random_range(1, 4));
          reg_write(address, random_word(), 4'(random_range(1, 15)));
        end
      end
    endtask

    static task test_overlap();
      int multi;
      int small_case;
      int run;
      int run_a;
      int run_b;
      int base;
      int delays [4];
      cycle_limit = 450000;
      load_case("multi", multi);
      load_case("small", small_case);
      start_device(1'b0);
      verbose = 1'b1;
      // each segment's parameters written while the occasion before it runs
      base = case_segment_base[multi];
      delays[0] = 5;
      delays[1] = 60;
      delays[2] = 250;
      delays[3] = 2000;
      run = new_run(multi);
      write_segment(base);
      for (int s = 0; s < case_segments[multi]; s++) begin
        queue_segment(run, base + s);
        while (run_occasions[run] <= s)
          next_core();
        core_steps(delays[s % 4]);
        if (s + 1 < case_segments[multi])
          write_segment(base + s + 1);
        wait_ingress_empty();
      end
      step = "parameters written during occasions";
      drain();
      check_run_complete(run);
      // two overlapped occasions under register writes and register resets
      write_segment(case_segment_base[small_case], 1'b1);
      run_a = new_run(small_case);
      queue_segment(run_a, case_segment_base[small_case]);
      wait_first_accept(run_a);
      register_noise(10, 600, 1'b1);
      write_segment(case_segment_base[small_case], 1'b1);
      run_b = new_run(small_case);
      queue_segment(run_b, case_segment_base[small_case]);
      wait_first_accept(run_b);
      while (records_open() != 0) begin
        register_noise(1, 500, 1'b1);
      end
      step = "overlapped occasions under register noise";
      drain();
      check_run_complete(run_a);
      check_run_complete(run_b);
      if (run_form[run_a][0] != FORM_EXACT || run_form[run_b][0] != FORM_EXACT)
        fail("overlapped occasions disturbed by register traffic");
      step = "register noise";
      check_quiet();
      write_segment(case_segment_base[small_case], 1'b1);
      run_case_exact(small_case);
      finish_run();
    endtask

    // TEST: REGS
    static task sweep_read(input logic [7:0] address, input int delay);
      reg_steps(delay);
      reg_read(address, sweep_value);
      sweep_stamp = read_accept;
    endtask

    static task sweep_write(input logic [7:0] address, input logic [31:0] data, input int delay);
      reg_steps(delay);
      reg_write(address, data);
      sweep_stamp = write_accept;
    endtask

    // Waits for a handshake on one AXI4-Lite channel (0 write, 1 response,
    // 2 read address, 3 read data) or for a response offered (4 write, 5 read)
    static task reg_wait(input int channel);
      bit seen;
      for (int i = 0; i < REG_WAIT_LIMIT; i++) begin
        next_reg();
        case (channel)
          0: seen = smp_write_fire;
          1: seen = smp_b_fire;
          2: seen = smp_ar_fire;
          3: seen = smp_r_fire;
          4: seen = s_axil_bvalid;
          default: seen = s_axil_rvalid;
        endcase
        if (seen)
          return;
      end
      fail($sformatf("%s: no handshake in %0d reg_clk cycles", step, REG_WAIT_LIMIT));
    endtask

    // A section error report left waiting on the egress with tready low
    static task hold_report();
      longint start = cycle;
      egress_manual = 1'b1;
      egress_manual_ready = 1'b0;
      queue_probe(3'b000, 1'b1);
      while (!smp_out_valid) begin
        next_core();
        if (cycle - start > wait_limit) begin
          fail("held report never offered");
          return;
        end
      end
      core_steps(40);
      clear_irq_status();
      step = "IRQ_STATUS before a held report";
      expect_register(ADDR_IRQ_STATUS, 32'h0);
    endtask

    // Takes the held report at the next rising edge of reg_clk
    static task release_report();
      next_reg();
      egress_manual_ready = 1'b1;
      release_stamp = cycle + 1;
      next_core();
      egress_manual = 1'b0;
    endtask

    static task test_regs();
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [7:0] address;
      logic [7:0] writable [5];
      longint read_offset [16];
      bit read_bit [16];
      longint first_set;
      longint last_clear;
      longint offset;
      longint latency;
      longint clear_latency;
      int hits;
      bit expected_set;
      cycle_limit = 100000;
      start_device(1'b0);
      writable[0] = ADDR_OCC_CFG;
      writable[1] = ADDR_ROOTS;
      writable[2] = ADDR_DMRS_CFG;
      writable[3] = ADDR_ACT_THR;
      writable[4] = ADDR_IRQ_ENABLE;

      // reset values
      step = "reset value";
      expect_register(ADDR_ID, RESET_ID);
      step = "reset value";
      expect_register(ADDR_OCC_CFG, RESET_OCC_CFG);
      step = "reset value";
      expect_register(ADDR_ROOTS, RESET_ROOTS);
      step = "reset value";
      expect_register(ADDR_DMRS_CFG, RESET_DMRS_CFG);
      step = "reset value";
      expect_register(ADDR_ACT_THR, RESET_ACT_THR);
      step = "reset value";
      expect_register(ADDR_STATUS, 32'h3);
      step = "reset value";
      expect_register(ADDR_IRQ_STATUS, 32'h0);
      step = "reset value";
      expect_register(ADDR_IRQ_ENABLE, 32'h0);
      step = "reset value";
      expect_register(ADDR_ERR_COUNT, 32'h0);
      step = "reset value";
      expect_register(ADDR_OCC_COUNT, 32'h0);

      // read-write registers with whole words and byte strobes
      for (int r = 0; r < 5; r++) begin
        address = writable[r];
        for (int pattern = 0; pattern < 4; pattern++) begin
          data = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0 : random_word();
          reg_write(address, data);
          step = "read-write";
          expect_register(address, register_value[address[7:2]]);
        end
        for (int strobe = 0; strobe < 16; strobe++) begin
          reg_write(address, random_word(), 4'(strobe));
          step = $sformatf("byte strobes %b", 4'(strobe));
          expect_register(address, register_value[address[7:2]]);
        end
      end

      // read-only registers and unknown addresses ignore writes
      reg_write(ADDR_ID, random_word());
      reg_write(ADDR_STATUS, random_word());
      reg_write(ADDR_ERR_COUNT, random_word());
      reg_write(ADDR_OCC_COUNT, random_word());
      for (int a = 'h28; a < 'h100; a += 4) begin
        reg_write(8'(a), random_word(), 4'(random_range(1, 15)));
        step = "unknown address";
        expect_register(8'(a), 32'h0);
      end
      step = "read-only after writes";
      expect_register(ADDR_ID, RESET_ID);
      step = "read-only after writes";
      expect_register(ADDR_STATUS, 32'h3);
      step = "read-only after writes";
      expect_register(ADDR_ERR_COUNT, 32'h0);
      step = "read-only after writes";
      expect_register(ADDR_OCC_COUNT, 32'h0);
      step = "after writes elsewhere";
      for (int r = 0; r < 5; r++)
        expect_register(writable[r], register_value[writable[r][7:2]]);
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
      step = "IRQ_STATUS written with ones";
      expect_register(ADDR_IRQ_STATUS, 32'h0);

      // STATUS.IDLE with a section open
      write_occasion_registers(32'h400D0130, RESET_ROOTS, RESET_DMRS_CFG, RESET_ACT_THR);
      queue_probe(3'b000, 1'b0, 20);
      wait_ingress_empty();
      core_steps(20);
      reg_read(ADDR_STATUS, value);
      if (value[0])
        fail("STATUS.IDLE high with a PRACH section open");
      queue_probe(3'b000, 1'b1);
      step = "section closed";
      drain();
      step = "section error";
      check_quiet();

      // events, W1C and the interrupt line
      queue_probe(3'b000, 1'b1);
      queue_probe(3'b001, 1'b1);
      step = "events";
      drain();
      step = "events";
      check_quiet();
      for (int e = 0; e < 16; e++) begin
        reg_write(ADDR_IRQ_ENABLE, 32'(e));
        check_irq_line(4'b0101);
      end
      reg_write(ADDR_IRQ_STATUS, 32'h1, 4'b1110);
      step = "W1C with byte 0 not strobed";
      expect_register(ADDR_IRQ_STATUS, 32'h5);
      reg_write(ADDR_IRQ_STATUS, 32'h0);
      step = "W1C with zeros";
      expect_register(ADDR_IRQ_STATUS, 32'h5);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      step = "W1C of REPORT_DONE";
      expect_register(ADDR_IRQ_STATUS, 32'h4);
      check_irq_line(4'b0100);
      reg_write(ADDR_IRQ_STATUS, 32'h4);
      step = "W1C of SECTION_ERROR";
      expect_register(ADDR_IRQ_STATUS, 32'h0);
      check_irq_line(4'b0000);
      step = "W1C";
      check_quiet();

      // a read and a write taken in the same cycle, and when a read sees a write
      latency = -1;
      for (int round = 0; round < 2; round++) begin
        address = round == 0 ? ADDR_ACT_THR : ADDR_ROOTS;
        for (int d = 0; d < 6; d++) begin
          old_value = register_value[address[7:2]];
          data = ~old_value;
          fork
            reg_write(address, data);
            sweep_read(address, d);
          join
          offset = sweep_stamp - write_accept;
          if (offset <= 0 && sweep_value != old_value)
            fail($sformatf("read %0d cycles from a write to %h returned %h, the value before is %h",
                           offset, address, sweep_value, old_value));
          else if (sweep_value != old_value && sweep_value != data)
            fail($sformatf("read during a write returned %h, neither %h nor %h", sweep_value, old_value, data));
          else if (offset > 0 && sweep_value == data && (latency < 0 || offset < latency))
            latency = offset;
        end
      end
      note($sformatf("a read sees a write from %0d core cycles after it", latency));
      clear_latency = -1;
      for (int d = 0; d < 6; d++) begin
        queue_probe(3'b000, 1'b1);
        step = "event before a same-cycle read";
        drain();
        fork
          reg_write(ADDR_IRQ_STATUS, 32'h1);
          sweep_read(ADDR_IRQ_STATUS, d);
        join
        offset = sweep_stamp - write_accept;
        if (offset <= 0 && !sweep_value[0])
          fail($sformatf("read of IRQ_STATUS %0d cycles from its W1C write returned the cleared value", offset));
        if (offset > 0 && !sweep_value[0] && (clear_latency < 0 || offset < clear_latency))
          clear_latency = offset;
      end
      note($sformatf("a read sees a W1C write from %0d core cycles after it", clear_latency));
      if (latency < 0 || clear_latency < 0)
        fail("reads never saw the writes of the same-cycle sweep");

      // An event and a W1C write in the same reg_clk cycle. Reads at every
      // cycle after a held report is taken find the first edge that sees
      // REPORT_DONE. A W1C write that a read would see from that same edge
      // collides with the event, and the bit must stay set.
      for (int d = 0; d < 12; d++) begin
        hold_report();
        fork
          release_report();
          sweep_read(ADDR_IRQ_STATUS, d);
        join
        read_offset[d] = sweep_stamp - release_stamp;
        read_bit[d] = sweep_value[0];
        step = "held report";
        drain();
      end
      first_set = NEVER;
      last_clear = -NEVER;
      for (int d = 0; d < 12; d++) begin
        if (read_bit[d] && read_offset[d] < first_set)
          first_set = read_offset[d];
        if (!read_bit[d] && read_offset[d] > last_clear)
          last_clear = read_offset[d];
      end
      if (first_set == NEVER || last_clear == -NEVER || last_clear != first_set - 2)
        fail($sformatf("REPORT_DONE reads do not switch once: last clear at %0d, first set at %0d", last_clear, first_set));
      else if (clear_latency > 0) begin
        note($sformatf("REPORT_DONE is seen by reads from %0d core cycles after the last beat", first_set));
        hits = 0;
        for (int d = 0; d < 12; d++) begin
          hold_report();
          fork
            release_report();
            sweep_write(ADDR_IRQ_STATUS, 32'h1, d);
          join
          offset = sweep_stamp - release_stamp;
          step = "held report";
          drain();
          reg_read(ADDR_IRQ_STATUS, value);
          expected_set = offset + clear_latency <= first_set;
          if (offset + clear_latency == first_set)
            hits++;
          if (value[0] != expected_set)
            fail($sformatf("W1C write %0d cycles after the last beat left REPORT_DONE %0b, expected %0b (event seen from %0d)",
                           offset, value[0], expected_set, first_set));
        end
        if (hits == 0)
          fail("the write sweep missed the cycle of the event");
      end
      reg_write(ADDR_IRQ_STATUS, 32'hF);

      // one write and one read outstanding, responses held until ready
      next_reg();
      drive_axil_awaddr = ADDR_ACT_THR;
      drive_axil_wdata = 32'h1111_1111;
      drive_axil_wstrb = 4'hF;
      drive_axil_awvalid = 1'b1;
      drive_axil_wvalid = 1'b1;
      drive_axil_bready = 1'b0;
      step = "first write";
      reg_wait(0);
      apply_write(ADDR_ACT_THR, 32'h1111_1111, 4'hF, smp_reg_stamp);
      drive_axil_wdata = 32'h2222_2222;
      step = "first response";
      reg_wait(4);
      for (int i = 0; i < 12; i++) begin
        next_reg();
        if (smp_write_fire)
          fail("second write taken while a write response was pending");
        if (!s_axil_bvalid)
          fail("bvalid fell before bready");
      end
      drive_axil_bready = 1'b1;
      reg_wait(1);
      step = "second write";
      reg_wait(0);
      apply_write(ADDR_ACT_THR, 32'h2222_2222, 4'hF, smp_reg_stamp);
      drive_axil_awvalid = 1'b0;
      drive_axil_wvalid = 1'b0;
      step = "second response";
      reg_wait(1);
      drive_axil_bready = 1'b0;
      drive_axil_araddr = ADDR_ID;
      drive_axil_arvalid = 1'b1;
      drive_axil_rready = 1'b0;
      step = "first read";
      reg_wait(2);
      drive_axil_araddr = ADDR_ACT_THR;
      step = "first read data";
      reg_wait(5);
      for (int i = 0; i < 12; i++) begin
        next_reg();
        if (smp_ar_fire)
          fail("second read taken while read data was pending");
        if (!s_axil_rvalid)
          fail("rvalid fell before rready");
        else if (s_axil_rdata != RESET_ID)
          fail($sformatf("held read data %h", s_axil_rdata));
      end
      drive_axil_rready = 1'b1;
      reg_wait(3);
      step = "second read";
      reg_wait(2);
      drive_axil_arvalid = 1'b0;
      step = "second read data";
      reg_wait(3);
      if (smp_rdata != 32'h2222_2222)
        fail($sformatf("second read returned %h", smp_rdata));
      drive_axil_rready = 1'b0;

      // STATUS.MSG_READY follows isolation with its settling time
      isolation_blip(4);
      core_steps(4);
      reg_read(ADDR_STATUS, value);
      if (ready_state(read_accept) == READY_NO && value[1])
        fail("STATUS.MSG_READY high right after isolation");
      core_steps(40);
      step = "MSG_READY back";
      expect_register(ADDR_STATUS, 32'h3);

      // a core reset keeps the registers, IRQ_ENABLE and IRQ_STATUS but clears the counters
      reg_write(ADDR_IRQ_ENABLE, 32'hF);
      reg_write(ADDR_OCC_CFG, 32'h1234_0120);
      queue_probe(3'b000, 1'b1);
      step = "events before core reset";
      drain();
      step = "events before core reset";
      check_quiet();
      core_reset_pulse(8);
      core_steps(30);
      step = "after core reset";
      expect_register(ADDR_OCC_CFG, 32'h1234_0120);
      step = "after core reset";
      expect_register(ADDR_IRQ_ENABLE, 32'hF);
      step = "after core reset";
      check_quiet();

      // a register reset clears the registers but not the counters
      queue_probe(3'b000, 1'b1);
      step = "events before register reset";
      drain();
      reg_reset_pulse(4);
      step = "register reset";
      access_after_reg_reset();
      step = "after register reset";
      check_quiet();
      finish_run();
    endtask

  endclass

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h2545F491;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("failures=%d", failure_limit));
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    drive_pwr_iso_en = test_name == "msg_off";
    pwr_iso_en = drive_pwr_iso_en;
    case (test_name)
      "workload": Sequences::test_workload();
      "basic": Sequences::test_basic();
      "msg_off": Sequences::test_msg_off();
      "stalls": Sequences::test_stalls();
      "malformed": Sequences::test_malformed();
      "candidates": Sequences::test_candidates();
      "iso": Sequences::test_iso();
      "resets": Sequences::test_resets();
      "transfer": Sequences::test_transfer();
      "overlap": Sequences::test_overlap();
      "regs": Sequences::test_regs();
      default: begin
        fail({"unknown test ", test_name});
        $finish;
      end
    endcase
  end

endmodule
