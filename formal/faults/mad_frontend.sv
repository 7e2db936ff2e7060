// Bad input for m95_detections: the detector starts without a free candidate entry.
module mad_frontend #(
  parameter CORR_LANES = 6
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        re_wr_en,
  input  wire [1:0]  re_wr_group,
  input  wire [7:0]  re_wr_addr,
  input  wire [95:0] re_wr_data,

  input  wire        start,
  input  wire [1:0]  groups_m1,
  input  wire [1:0]  roots_m1,
  input  wire [31:0] roots,
  input  wire [7:0]  ncs,
  input  wire [7:0]  det_thr,
  input  wire [7:0]  zstep,
  output wire        idle,
  output wire        re_release,

  input  wire        cand_free,
  output wire        det_start,
  output wire        cand_wr_en,
  output wire [3:0]  cand_wr_index,
  output wire [57:0] cand_wr_data,
  output wire        det_done,
  output wire [4:0]  det_cand_count,
  output wire [7:0]  det_overflow
);

  // OCCASION STATE
  localparam [1:0] FE_IDLE   = 2'd0;
  localparam [1:0] FE_CORR   = 2'd1;
  localparam [1:0] FE_WAIT   = 2'd2;
  localparam [1:0] FE_DETECT = 2'd3;

  reg  [1:0] state;
  wire       comb_done;

  always @(posedge clk) begin
    if (rst) begin
      state <= FE_IDLE;
    end else begin
      case (state)
        FE_IDLE: begin
          if (start)
            state <= FE_CORR;
        end
        FE_CORR: begin
          if (comb_done)
            state <= FE_WAIT;
        end
        FE_WAIT: begin
          if (cand_free)
            state <= FE_DETECT;
        end
        FE_DETECT: begin
          if (det_done)
            state <= FE_IDLE;
        end
        default: begin
          state <= FE_IDLE;
        end
      endcase
    end
  end

  assign idle = state == FE_IDLE;
  assign det_start = (state == FE_WAIT);

  always @(posedge clk)
    assert (rst !== 1'b0 || !(start && state != FE_IDLE)) else $error("mad_frontend: start while busy");

  // RE MEMORIES
  wire [3:0]   re_rd_en;
  wire [7:0]   re_rd_addr;
  wire [3:0]   re_wr_sel;
  wire [127:0] re_wr_word;
  wire [127:0] re_rd_data0;
  wire [127:0] re_rd_data1;
  wire [127:0] re_rd_data2;
  wire [127:0] re_rd_data3;
  wire [383:0] re_words;

  assign re_wr_sel = {4{re_wr_en}} & (4'd1 << re_wr_group);
  assign re_wr_word = {32'd0, re_wr_data};

  sram_256x128 u_re0 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (re_rd_en[0]),
    .rd_addr (re_rd_addr),
    .wr_en   (re_wr_sel[0]),
    .wr_addr (re_wr_addr),
    .wr_data (re_wr_word),
    .rd_data (re_rd_data0)
  );

  sram_256x128 u_re1 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (re_rd_en[1]),
    .rd_addr (re_rd_addr),
    .wr_en   (re_wr_sel[1]),
    .wr_addr (re_wr_addr),
    .wr_data (re_wr_word),
    .rd_data (re_rd_data1)
  );

  sram_256x128 u_re2 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (re_rd_en[2]),
    .rd_addr (re_rd_addr),
    .wr_en   (re_wr_sel[2]),
    .wr_addr (re_wr_addr),
    .wr_data (re_wr_word),
    .rd_data (re_rd_data2)
  );

  sram_256x128 u_re3 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (re_rd_en[3]),
    .rd_addr (re_rd_addr),
    .wr_en   (re_wr_sel[3]),
    .wr_addr (re_wr_addr),
    .wr_data (re_wr_word),
    .rd_data (re_rd_data3)
  );

  assign re_words = {re_rd_data3[95:0], re_rd_data2[95:0], re_rd_data1[95:0], re_rd_data0[95:0]};

  wire unused_re_high = ^{re_rd_data3[127:96], re_rd_data2[127:96], re_rd_data1[127:96], re_rd_data0[127:96]};

  // CORRELATOR
  wire                     round_done;
  wire [CORR_LANES-1:0]    round_mask;
  wire [16*CORR_LANES-1:0] corr_re;
  wire [16*CORR_LANES-1:0] corr_im;

  mad_correlator #(
    .CORR_LANES (CORR_LANES)
  ) u_correlator (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .groups_m1  (groups_m1),
    .roots_m1   (roots_m1),
    .roots      (roots),
    .re_rd_en   (re_rd_en),
    .re_rd_addr (re_rd_addr),
    .re_rd_data (re_words),
    .re_release (re_release),
    .round_done (round_done),
    .round_mask (round_mask),
    .corr_re    (corr_re),
    .corr_im    (corr_im)
  );

  // COMBINER
  wire [1:0]  comb_rd_en;
  wire [1:0]  comb_wr_en;
  wire [7:0]  comb_addr;
  wire [63:0] comb_wr_data;
  wire [63:0] prof_rd_data0;
  wire [63:0] prof_rd_data1;

  mad_combiner #(
    .CORR_LANES (CORR_LANES)
  ) u_combiner (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .groups_m1     (groups_m1),
    .roots_m1      (roots_m1),
    .round_done    (round_done),
    .round_mask    (round_mask),
    .corr_re       (corr_re),
    .corr_im       (corr_im),
    .prof_rd_en    (comb_rd_en),
    .prof_wr_en    (comb_wr_en),
    .prof_addr     (comb_addr),
    .prof_wr_data  (comb_wr_data),
    .prof_rd_low0  (prof_rd_data0[31:0]),
    .prof_rd_low1  (prof_rd_data1[31:0]),
    .done          (comb_done)
  );

  // DETECTOR
  wire [1:0] det_rd_en;
  wire [7:0] det_rd_addr;

  mad_detector u_detector (
    .clk           (clk),
    .rst           (rst),
    .start         (det_start),
    .roots_m1      (roots_m1),
    .ncs           (ncs),
    .det_thr       (det_thr),
    .zstep         (zstep),
    .prof_rd_en    (det_rd_en),
    .prof_rd_addr  (det_rd_addr),
    .prof_rd_data0 (prof_rd_data0),
    .prof_rd_data1 (prof_rd_data1),
    .cand_wr_en    (cand_wr_en),
    .cand_wr_index (cand_wr_index),
    .cand_wr_data  (cand_wr_data),
    .done          (det_done),
    .cand_count    (det_cand_count),
    .overflow      (det_overflow)
  );

  // PROFILE MEMORIES
  // The combiner owns the ports while correlating and the detector afterwards.
  wire [7:0] prof_rd_addr;

  assign prof_rd_addr = (state == FE_DETECT) ? det_rd_addr : comb_addr;

  sram_256x64 u_prof0 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (comb_rd_en[0] | det_rd_en[0]),
    .rd_addr (prof_rd_addr),
    .wr_en   (comb_wr_en[0]),
    .wr_addr (comb_addr),
    .wr_data (comb_wr_data),
    .rd_data (prof_rd_data0)
  );

  sram_256x64 u_prof1 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (comb_rd_en[1] | det_rd_en[1]),
    .rd_addr (prof_rd_addr),
    .wr_en   (comb_wr_en[1]),
    .wr_addr (comb_addr),
    .wr_data (comb_wr_data),
    .rd_data (prof_rd_data1)
  );

endmodule
