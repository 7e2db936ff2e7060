// Two-step random-access (MsgA) detector for one carrier.
module nuthatch_mad #(
  parameter CORR_LANES = 4
) (
  input  wire         core_clk,
  input  wire         reg_clk,
  input  wire         core_rst_n,
  input  wire         reg_rst_n,

  input  wire [95:0]  s_axis_tdata,
  input  wire [2:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [127:0] m_axis_tdata,
  output wire [1:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [7:0]   s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire         irq,

  input  wire         pwr_iso_en,
  input  wire         pwr_msg_rst_n,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // RESETS
  wire core_rst;
  wire reg_rst;

  mad_reset_pipe u_core_rst (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  mad_reset_pipe u_reg_rst (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst       (reg_rst)
  );

  // REGISTER PORT
  wire [31:0] cfg_occ;
  wire [31:0] cfg_roots;
  wire [31:0] cfg_dmrs;
  wire [31:0] cfg_act_thr;
  wire        status_idle;
  wire        msg_ready;
  wire        ev_report_done;
  wire        ev_overflow;
  wire        ev_section_error;
  wire        ev_abort;
  wire        evs_report_done;
  wire        evs_overflow;
  wire        evs_section_error;
  wire        evs_abort;
  wire [15:0] cnt_section_errors;
  wire [15:0] cnt_overflows;
  wire [31:0] cnt_occasions;

  mad_regs u_regs (
    .clk                (reg_clk),
    .rst                (reg_rst),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .cfg_occ            (cfg_occ),
    .cfg_roots          (cfg_roots),
    .cfg_dmrs           (cfg_dmrs),
    .cfg_act_thr        (cfg_act_thr),
    .status_idle        (status_idle),
    .status_msg_ready   (msg_ready),
    .ev_report_done     (evs_report_done),
    .ev_overflow        (evs_overflow),
    .ev_section_error   (evs_section_error),
    .ev_abort           (evs_abort),
    .cnt_section_errors (cnt_section_errors),
    .cnt_overflows      (cnt_overflows),
    .cnt_occasions      (cnt_occasions)
  );

  mad_events u_events (
    .clk                (core_clk),
    .rst                (core_rst),
    .ev_report_done     (ev_report_done),
    .ev_overflow        (ev_overflow),
    .ev_section_error   (ev_section_error),
    .ev_abort           (ev_abort),
    .evs_report_done    (evs_report_done),
    .evs_overflow       (evs_overflow),
    .evs_section_error  (evs_section_error),
    .evs_abort          (evs_abort),
    .cnt_section_errors (cnt_section_errors),
    .cnt_overflows      (cnt_overflows),
    .cnt_occasions      (cnt_occasions)
  );

  // POWER CONTROL
  wire iso_n;
  wire msg_rst;
  wire msg_busy;
  wire msg_clk;

  mad_power u_power (
    .clk           (core_clk),
    .core_rst      (core_rst),
    .pwr_iso_en    (pwr_iso_en),
    .pwr_msg_rst_n (pwr_msg_rst_n),
    .msg_busy      (msg_busy),
    .scan_en       (scan_en),
    .iso_n         (iso_n),
    .msg_rst       (msg_rst),
    .msg_ready     (msg_ready),
    .msg_clk       (msg_clk)
  );

  // INGRESS
  wire        re_free;
  wire        res_free;
  wire        ev_prach_start;
  wire        ev_prach_done;
  wire        ev_prach_error;
  wire        ev_dmrs_stored;
  wire        ev_dmrs_dropped;
  wire        ev_dmrs_done;
  wire        ev_dmrs_error;
  wire        ev_stray;
  wire        ingress_idle;
  wire [1:0]  snap_groups_m1;
  wire [1:0]  snap_roots_m1;
  wire [1:0]  snap_passes_m1;
  wire        snap_dmrs_en;
  wire [7:0]  snap_ncs;
  wire [7:0]  snap_det_thr;
  wire [31:0] snap_roots;
  wire [15:0] snap_seed;
  wire [7:0]  snap_zstep;
  wire [31:0] snap_act_thr;
  wire        re_wr_en;
  wire [1:0]  re_wr_group;
  wire [7:0]  re_wr_addr;
  wire [95:0] re_wr_data;
  wire        res_wr_en;
  wire [8:0]  res_wr_addr;
  wire [127:0] res_wr_data;

  mad_ingress u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .cfg_occ         (cfg_occ),
    .cfg_roots       (cfg_roots),
    .cfg_dmrs        (cfg_dmrs),
    .cfg_act_thr     (cfg_act_thr),
    .re_free         (re_free),
    .res_free        (res_free),
    .msg_ready       (msg_ready),
    .ev_prach_start  (ev_prach_start),
    .ev_prach_done   (ev_prach_done),
    .ev_prach_error  (ev_prach_error),
    .ev_dmrs_stored  (ev_dmrs_stored),
    .ev_dmrs_dropped (ev_dmrs_dropped),
    .ev_dmrs_done    (ev_dmrs_done),
    .ev_dmrs_error   (ev_dmrs_error),
    .ev_stray        (ev_stray),
    .idle            (ingress_idle),
    .snap_groups_m1  (snap_groups_m1),
    .snap_roots_m1   (snap_roots_m1),
    .snap_passes_m1  (snap_passes_m1),
    .snap_dmrs_en    (snap_dmrs_en),
    .snap_ncs        (snap_ncs),
    .snap_det_thr    (snap_det_thr),
    .snap_roots      (snap_roots),
    .snap_seed       (snap_seed),
    .snap_zstep      (snap_zstep),
    .snap_act_thr    (snap_act_thr),
    .re_wr_en        (re_wr_en),
    .re_wr_group     (re_wr_group),
    .re_wr_addr      (re_wr_addr),
    .re_wr_data      (re_wr_data),
    .res_wr_en       (res_wr_en),
    .res_wr_addr     (res_wr_addr),
    .res_wr_data     (res_wr_data)
  );

  // PREAMBLE FRONT END
  wire        fe_start;
  wire [1:0]  fe_groups_m1;
  wire [1:0]  fe_roots_m1;
  wire [31:0] fe_roots;
  wire [7:0]  fe_ncs;
  wire [7:0]  fe_det_thr;
  wire [7:0]  fe_zstep;
  wire        fe_idle;
  wire        fe_re_release;
  wire        cand_free;
  wire        det_start;
  wire        cand_wr_en;
  wire [3:0]  cand_wr_index;
  wire [57:0] cand_wr_data;
  wire        det_done;
  wire [4:0]  det_cand_count;
  wire [7:0]  det_overflow;

  mad_frontend #(
    .CORR_LANES (CORR_LANES)
  ) u_frontend (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .re_wr_en       (re_wr_en),
    .re_wr_group    (re_wr_group),
    .re_wr_addr     (re_wr_addr),
    .re_wr_data     (re_wr_data),
    .start          (fe_start),
    .groups_m1      (fe_groups_m1),
    .roots_m1       (fe_roots_m1),
    .roots          (fe_roots),
    .ncs            (fe_ncs),
    .det_thr        (fe_det_thr),
    .zstep          (fe_zstep),
    .idle           (fe_idle),
    .re_release     (fe_re_release),
    .cand_free      (cand_free),
    .det_start      (det_start),
    .cand_wr_en     (cand_wr_en),
    .cand_wr_index  (cand_wr_index),
    .cand_wr_data   (cand_wr_data),
    .det_done       (det_done),
    .det_cand_count (det_cand_count),
    .det_overflow   (det_overflow)
  );

  // OCCASION CONTROL
  wire         eng_start;
  wire [1:0]   eng_groups_m1;
  wire [1:0]   eng_passes_m1;
  wire [31:0]  eng_act_thr;
  wire [15:0]  eng_seed;
  wire [4:0]   eng_cand_count;
  wire [127:0] eng_cand_phase;
  wire         eng_done_c;
  wire [2:0]   eng_passes_run_c;
  wire         res_valid_c;
  wire [3:0]   res_index_c;
  wire         res_accept_c;
  wire [2:0]   res_pass_c;
  wire [31:0]  res_energy_c;
  wire         head_valid;
  wire [7:0]   head_number;
  wire [4:0]   head_cand_count;
  wire [4:0]   head_accepted;
  wire [2:0]   head_passes_run;
  wire [7:0]   head_overflow;
  wire         head_prach_error;
  wire         head_dmrs_error;
  wire         head_engine_run;
  wire         head_aborted;
  wire         head_dmrs_dropped;
  wire [1:0]   head_groups_m1;
  wire         head_engine_live;
  wire [3:0]   cand_rd_index;
  wire [93:0]  cand_rd_data;
  wire         report_done;
  wire         report_trailer;

  mad_occasion u_occasion (
    .clk               (core_clk),
    .rst               (core_rst),
    .msg_ready         (msg_ready),
    .msg_busy          (msg_busy),
    .idle              (status_idle),
    .ingress_idle      (ingress_idle),
    .re_free           (re_free),
    .res_free          (res_free),
    .ev_prach_start    (ev_prach_start),
    .ev_prach_done     (ev_prach_done),
    .ev_prach_error    (ev_prach_error),
    .ev_dmrs_stored    (ev_dmrs_stored),
    .ev_dmrs_dropped   (ev_dmrs_dropped),
    .ev_dmrs_done      (ev_dmrs_done),
    .ev_dmrs_error     (ev_dmrs_error),
    .ev_stray          (ev_stray),
    .snap_groups_m1    (snap_groups_m1),
    .snap_roots_m1     (snap_roots_m1),
    .snap_passes_m1    (snap_passes_m1),
    .snap_dmrs_en      (snap_dmrs_en),
    .snap_ncs          (snap_ncs),
    .snap_det_thr      (snap_det_thr),
    .snap_roots        (snap_roots),
    .snap_seed         (snap_seed),
    .snap_zstep        (snap_zstep),
    .snap_act_thr      (snap_act_thr),
    .fe_start          (fe_start),
    .fe_groups_m1      (fe_groups_m1),
    .fe_roots_m1       (fe_roots_m1),
    .fe_roots          (fe_roots),
    .fe_ncs            (fe_ncs),
    .fe_det_thr        (fe_det_thr),
    .fe_zstep          (fe_zstep),
    .fe_idle           (fe_idle),
    .fe_re_release     (fe_re_release),
    .cand_free         (cand_free),
    .det_start         (det_start),
    .cand_wr_en        (cand_wr_en),
    .cand_wr_index     (cand_wr_index),
    .cand_wr_data      (cand_wr_data),
    .det_done          (det_done),
    .det_cand_count    (det_cand_count),
    .det_overflow      (det_overflow),
    .eng_start         (eng_start),
    .eng_groups_m1     (eng_groups_m1),
    .eng_passes_m1     (eng_passes_m1),
    .eng_act_thr       (eng_act_thr),
    .eng_seed          (eng_seed),
    .eng_cand_count    (eng_cand_count),
    .eng_cand_phase    (eng_cand_phase),
    .eng_done          (eng_done_c),
    .eng_passes_run    (eng_passes_run_c),
    .res_valid         (res_valid_c),
    .res_index         (res_index_c),
    .res_accept        (res_accept_c),
    .res_pass          (res_pass_c),
    .res_energy        (res_energy_c),
    .head_valid        (head_valid),
    .head_number       (head_number),
    .head_cand_count   (head_cand_count),
    .head_accepted     (head_accepted),
    .head_passes_run   (head_passes_run),
    .head_overflow     (head_overflow),
    .head_prach_error  (head_prach_error),
    .head_dmrs_error   (head_dmrs_error),
    .head_engine_run   (head_engine_run),
    .head_aborted      (head_aborted),
    .head_dmrs_dropped (head_dmrs_dropped),
    .head_groups_m1    (head_groups_m1),
    .head_engine_live  (head_engine_live),
    .cand_rd_index     (cand_rd_index),
    .cand_rd_data      (cand_rd_data),
    .report_done       (report_done),
    .report_trailer    (report_trailer),
    .ev_overflow       (ev_overflow),
    .ev_section_error  (ev_section_error)
  );

  // REPORT AND EGRESS
  wire         est_rd_en;
  wire [7:0]   est_rd_row;
  wire [127:0] est_rd_data_c;

  mad_report u_report (
    .clk               (core_clk),
    .rst               (core_rst),
    .head_valid        (head_valid),
    .head_number       (head_number),
    .head_cand_count   (head_cand_count),
    .head_accepted     (head_accepted),
    .head_passes_run   (head_passes_run),
    .head_overflow     (head_overflow),
    .head_prach_error  (head_prach_error),
    .head_dmrs_error   (head_dmrs_error),
    .head_engine_run   (head_engine_run),
    .head_aborted      (head_aborted),
    .head_dmrs_dropped (head_dmrs_dropped),
    .head_groups_m1    (head_groups_m1),
    .head_engine_live  (head_engine_live),
    .cand_rd_index     (cand_rd_index),
    .cand_rd_data      (cand_rd_data),
    .est_rd_en         (est_rd_en),
    .est_rd_row        (est_rd_row),
    .est_rd_data       (est_rd_data_c),
    .report_done       (report_done),
    .report_trailer    (report_trailer),
    .ev_report_done    (ev_report_done),
    .ev_abort          (ev_abort),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  // SWITCHED DOMAIN
  wire         eng_done;
  wire [2:0]   eng_passes_run;
  wire         res_valid;
  wire [3:0]   res_index;
  wire         res_accept;
  wire [2:0]   res_pass;
  wire [31:0]  res_energy;
  wire [127:0] est_rd_data;
  wire [3:0]   msg_scan_out;

  mad_msg u_msg (
    .clk            (msg_clk),
    .rst            (msg_rst),
    .scan_en        (scan_en),
    .res_wr_en      (res_wr_en),
    .res_wr_addr    (res_wr_addr),
    .res_wr_data    (res_wr_data),
    .eng_start      (eng_start),
    .eng_groups_m1  (eng_groups_m1),
    .eng_passes_m1  (eng_passes_m1),
    .eng_act_thr    (eng_act_thr),
    .eng_seed       (eng_seed),
    .eng_cand_count (eng_cand_count),
    .eng_cand_phase (eng_cand_phase),
    .eng_done       (eng_done),
    .eng_passes_run (eng_passes_run),
    .res_valid      (res_valid),
    .res_index      (res_index),
    .res_accept     (res_accept),
    .res_pass       (res_pass),
    .res_energy     (res_energy),
    .est_rd_en      (est_rd_en),
    .est_rd_row     (est_rd_row),
    .est_rd_data    (est_rd_data),
    .scan_out       (msg_scan_out)
  );

  // ISOLATION CLAMPS
  wire [3:0] msg_scan_out_c;

  mad_iso u_iso (
    .iso_n            (iso_n),
    .iso_pin_n        (~pwr_iso_en),
    .eng_done         (eng_done),
    .eng_passes_run   (eng_passes_run),
    .res_valid        (res_valid),
    .res_index        (res_index),
    .res_accept       (res_accept),
    .res_pass         (res_pass),
    .res_energy       (res_energy),
    .est_rd_data      (est_rd_data),
    .scan_out         (msg_scan_out),
    .eng_done_c       (eng_done_c),
    .eng_passes_run_c (eng_passes_run_c),
    .res_valid_c      (res_valid_c),
    .res_index_c      (res_index_c),
    .res_accept_c     (res_accept_c),
    .res_pass_c       (res_pass_c),
    .res_energy_c     (res_energy_c),
    .est_rd_data_c    (est_rd_data_c),
    .scan_out_c       (msg_scan_out_c)
  );

  // SCAN
  // Chains are stitched in the layout flow. The always-on chain ends stay tied low here.
  assign scan_out = {msg_scan_out_c, 12'd0};

endmodule
