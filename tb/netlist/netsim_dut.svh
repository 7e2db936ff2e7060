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
  longint cycle = 0;                       // core_clk rising edges so far
  longint cycle_limit = 120000;
  int     failures = 0;
  bit     stop_at_fail = 1'b0;

  function automatic void fail(input string check, input string message);
    $display("NETSIM FAIL %s: cycle %0d: %s", check, cycle, message);
    failures++;
  endfunction

  // Progress lines, flushed so that a long run can be followed in its log
  always @(posedge core_clk)
    if (cycle % 2000 == 0) begin
      $display("[%0d] at %0t", cycle, $realtime);
      $fflush;
    end

  // CLOCKS
  // Inputs change a quarter into the low phase and outputs are judged a quarter
  // before the rising edge, far from the flop and macro output delays.
  event apply_point;
  event sample_point;

  initial begin
    forever begin
      #0.127 -> apply_point;
      #0.254 -> sample_point;
      #0.127;
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      cycle = cycle + 1;
      #0.509 core_clk = 1'b0;
    end
  end

  // A handshake on the register port is taken at the next core_clk edge only if
  // that edge is also a rising edge of reg_clk.
  wire reg_edge_next = (reg_clk == 1'b0);

  // RESETS
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;     // reg_clk cycles
  localparam int MSG_RESET_CYCLES = 8;
  localparam int RESET_STAGES = 2;

  longint core_reset_end = -1;             // last core_clk edge with the core reset acting
  longint reg_reset_end = -1;              // the same for the register reset

  // The pins are low from time zero, as at power-on, and each is released at its
  // minimum length.
  task automatic apply_resets(input bit release_msg);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(apply_point);
        core_rst_n = 1'b1;
        repeat (RESET_STAGES) @(posedge core_clk);
        core_reset_end = cycle;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(apply_point);
        reg_rst_n = 1'b1;
        repeat (RESET_STAGES) @(posedge reg_clk);
        reg_reset_end = cycle;
      end
      begin
        if (release_msg) begin
          repeat (MSG_RESET_CYCLES) @(posedge core_clk);
          @(apply_point);
          pwr_msg_rst_n = 1'b1;
        end
      end
    join
    $display("[%0d] resets released, core reset ends at edge %0d, register reset at edge %0d",
             cycle, core_reset_end, reg_reset_end);
  endtask

  // REGISTER PORT
  localparam int AXIL_WAIT_LIMIT = 64;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int  waited;
    bit  done;
    @(apply_point);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(sample_point);
      done = reg_edge_next && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
      waited++;
      if (!done && waited > AXIL_WAIT_LIMIT) begin
        fail("axil", $sformatf("no write handshake at address 0x%02h", address));
        done = 1'b1;
      end
    end
    @(apply_point);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(sample_point);
      done = reg_edge_next && s_axil_bvalid === 1'b1;
      waited++;
      if (!done && waited > AXIL_WAIT_LIMIT) begin
        fail("axil", $sformatf("no write response at address 0x%02h", address));
        done = 1'b1;
      end
    end
    @(apply_point);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int  waited;
    bit  done;
    @(apply_point);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(sample_point);
      done = reg_edge_next && s_axil_arready === 1'b1;
      waited++;
      if (!done && waited > AXIL_WAIT_LIMIT) begin
        fail("axil", $sformatf("no read handshake at address 0x%02h", address));
        done = 1'b1;
      end
    end
    @(apply_point);
    s_axil_arvalid = 1'b0;
    waited = 0;
    done = 1'b0;
    data = 'x;
    while (!done) begin
      @(sample_point);
      done = reg_edge_next && s_axil_rvalid === 1'b1;
      if (done)
        data = s_axil_rdata;
      waited++;
      if (!done && waited > AXIL_WAIT_LIMIT) begin
        fail("axil", $sformatf("no read data at address 0x%02h", address));
        done = 1'b1;
      end
    end
    @(apply_point);
    s_axil_rready = 1'b0;
  endtask
