// AXI4-Lite register port on reg_clk with the interrupt status and enable.
module mad_regs (
  input  wire        clk,
  input  wire        rst,

  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [7:0]  s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output reg  [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg         irq,

  output wire [31:0] cfg_occ,
  output wire [31:0] cfg_roots,
  output wire [31:0] cfg_dmrs,
  output wire [31:0] cfg_act_thr,

  input  wire        status_idle,
  input  wire        status_msg_ready,
  input  wire        ev_report_done,
  input  wire        ev_overflow,
  input  wire        ev_section_error,
  input  wire        ev_abort,
  input  wire [15:0] cnt_section_errors,
  input  wire [15:0] cnt_overflows,
  input  wire [31:0] cnt_occasions
);

  localparam [7:0] ADDR_ID         = 8'h00;
  localparam [7:0] ADDR_OCC_CFG    = 8'h04;
  localparam [7:0] ADDR_ROOTS      = 8'h08;
  localparam [7:0] ADDR_DMRS_CFG   = 8'h0C;
  localparam [7:0] ADDR_ACT_THR    = 8'h10;
  localparam [7:0] ADDR_STATUS     = 8'h14;
  localparam [7:0] ADDR_IRQ_STATUS = 8'h18;
  localparam [7:0] ADDR_IRQ_ENABLE = 8'h1C;
  localparam [7:0] ADDR_ERR_COUNT  = 8'h20;
  localparam [7:0] ADDR_OCC_COUNT  = 8'h24;

  localparam [31:0] ID_VALUE = 32'h4E4D4101;

  // WRITE CHANNELS
  // Ready is raised the cycle after both valids are seen, so no port path is combinational.
  // Address, data and strobes are stable until the handshake, so they are taken a cycle early.
  reg        write_accept;
  reg [7:0]  write_addr;
  reg [31:0] write_data;
  reg [3:0]  write_strb;

  always @(posedge clk) begin
    if (rst)
      write_accept <= 1'b0;
    else
      write_accept <= s_axil_awvalid & s_axil_wvalid & ~write_accept & (~s_axil_bvalid | s_axil_bready);
    if (!write_accept) begin
      write_addr <= s_axil_awaddr;
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = write_accept & ~rst;
  assign s_axil_wready  = write_accept & ~rst;
  assign s_axil_bresp   = 2'b00;

  always @(posedge clk) begin
    if (rst)
      s_axil_bvalid <= 1'b0;
    else if (write_accept)
      s_axil_bvalid <= 1'b1;
    else if (s_axil_bready)
      s_axil_bvalid <= 1'b0;
  end

  // Byte-lane write enables per register
  wire [3:0] lane = write_accept ? write_strb : 4'd0;

  wire [3:0] we_occ      = (write_addr == ADDR_OCC_CFG)    ? lane : 4'd0;
  wire [3:0] we_roots    = (write_addr == ADDR_ROOTS)      ? lane : 4'd0;
  wire [2:0] we_dmrs     = (write_addr == ADDR_DMRS_CFG)   ? lane[2:0] : 3'd0;
  wire [3:0] we_act_thr  = (write_addr == ADDR_ACT_THR)    ? lane : 4'd0;
  wire       we_irq_clr  = (write_addr == ADDR_IRQ_STATUS) & lane[0];
  wire       we_irq_en   = (write_addr == ADDR_IRQ_ENABLE) & lane[0];

  // OCCASION REGISTERS
  reg [1:0]  groups_m1;
  reg [1:0]  roots_m1;
  reg [1:0]  passes_m1;
  reg        dmrs_en;
  reg [7:0]  ncs;
  reg [7:0]  det_thr;
  reg [31:0] roots;
  reg [15:0] seed;
  reg [7:0]  zstep;
  reg [31:0] act_thr;

  always @(posedge clk) begin
    if (rst) begin
      groups_m1 <= 2'd3;
      roots_m1  <= 2'd0;
      passes_m1 <= 2'd3;
      dmrs_en   <= 1'b1;
      ncs       <= 8'h0D;
      det_thr   <= 8'h40;
      roots     <= 32'h04030201;
      seed      <= 16'h0001;
      zstep     <= 8'h0B;
      act_thr   <= 32'h00010000;
    end else begin
      if (we_occ[0]) begin
        groups_m1 <= write_data[1:0];
        roots_m1  <= write_data[3:2];
        passes_m1 <= write_data[5:4];
      end
      if (we_occ[1])
        dmrs_en <= write_data[8];
      if (we_occ[2])
        ncs <= write_data[23:16];
      if (we_occ[3])
        det_thr <= write_data[31:24];
      for (int b = 0; b < 4; b++) begin
        if (we_roots[b])
          roots[8*b +: 8] <= write_data[8*b +: 8];
        if (we_act_thr[b])
          act_thr[8*b +: 8] <= write_data[8*b +: 8];
      end
      if (we_dmrs[0])
        seed[7:0] <= write_data[7:0];
      if (we_dmrs[1])
        seed[15:8] <= write_data[15:8];
      if (we_dmrs[2])
        zstep <= write_data[23:16];
    end
  end

  assign cfg_occ     = {det_thr, ncs, 7'd0, dmrs_en, 2'd0, passes_m1, roots_m1, groups_m1};
  assign cfg_roots   = roots;
  assign cfg_dmrs    = {8'd0, zstep, seed};
  assign cfg_act_thr = act_thr;

  // INTERRUPTS
  // Core events are stretched to one reg_clk period, so one sample catches each once.
  reg [3:0] event_sample;
  reg [3:0] irq_status;
  reg [3:0] irq_enable;

  always @(posedge clk)
    event_sample <= {ev_abort, ev_section_error, ev_overflow, ev_report_done};

  // A set in the same cycle as a clear wins.
  wire [3:0] irq_clear = we_irq_clr ? write_data[3:0] : 4'd0;

  always @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_sample;
      if (we_irq_en)
        irq_enable <= write_data[3:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ CHANNELS
  // Read data is taken at the handshake edge, so a write at the same edge is not seen.
  reg       read_accept;
  reg [7:0] read_addr;

  always @(posedge clk) begin
    if (rst)
      read_accept <= 1'b0;
    else
      read_accept <= s_axil_arvalid & ~read_accept & (~s_axil_rvalid | s_axil_rready);
    if (!read_accept)
      read_addr <= s_axil_araddr;
  end

  assign s_axil_arready = read_accept & ~rst;
  assign s_axil_rresp   = 2'b00;

  // The read data register samples the core-side status and counters directly.
  reg [31:0] read_value;

  always @* begin
    case (read_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_OCC_CFG:    read_value = cfg_occ;
      ADDR_ROOTS:      read_value = cfg_roots;
      ADDR_DMRS_CFG:   read_value = cfg_dmrs;
      ADDR_ACT_THR:    read_value = cfg_act_thr;
      ADDR_STATUS:     read_value = {30'd0, status_msg_ready, status_idle};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_ERR_COUNT:  read_value = {cnt_overflows, cnt_section_errors};
      ADDR_OCC_COUNT:  read_value = cnt_occasions;
      default:         read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (rst)
      s_axil_rvalid <= 1'b0;
    else if (read_accept)
      s_axil_rvalid <= 1'b1;
    else if (s_axil_rready)
      s_axil_rvalid <= 1'b0;
    if (read_accept)
      s_axil_rdata <= read_value;
  end

endmodule
