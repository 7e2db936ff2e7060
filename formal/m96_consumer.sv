// Power control, clamps, candidate buffer and report: the part of the block behind the engine results.
module m96_consumer (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         pwr_iso_en,
  input  wire         pwr_msg_rst_n,
  input  wire         scan_en,

  // engine outputs, before the clamps
  input  wire [40:0]  result,             // {res_valid, res_index, res_accept, res_pass, res_energy}
  input  wire         eng_done,
  input  wire [2:0]   eng_passes_run,
  input  wire [127:0] est_rd_data,

  input  wire         ingress_idle,
  input  wire         ev_prach_start,
  input  wire         ev_prach_done,
  input  wire         ev_prach_error,
  input  wire         ev_dmrs_stored,
  input  wire         ev_dmrs_dropped,
  input  wire         ev_dmrs_done,
  input  wire         ev_dmrs_error,
  input  wire         ev_stray,
  input  wire [1:0]   snap_groups_m1,
  input  wire [1:0]   snap_roots_m1,
  input  wire [1:0]   snap_passes_m1,
  input  wire         snap_dmrs_en,
  input  wire [7:0]   snap_ncs,
  input  wire [7:0]   snap_det_thr,
  input  wire [31:0]  snap_roots,
  input  wire [15:0]  snap_seed,
  input  wire [7:0]   snap_zstep,
  input  wire [31:0]  snap_act_thr,
  input  wire         fe_idle,
  input  wire         fe_re_release,
  input  wire         det_start,
  input  wire         cand_wr_en,
  input  wire [3:0]   cand_wr_index,
  input  wire [57:0]  cand_wr_data,
  input  wire         det_done,
  input  wire [4:0]   det_cand_count,
  input  wire [7:0]   det_overflow,
  input  wire         m_axis_tready,

  output wire         msg_rst,
  output wire         msg_ready,
  output wire         msg_busy,
  output wire         idle,
  output wire         re_free,
  output wire         res_free,
  output wire         fe_start,
  output wire [1:0]   fe_groups_m1,
  output wire [1:0]   fe_roots_m1,
  output wire [31:0]  fe_roots,
  output wire [7:0]   fe_ncs,
  output wire [7:0]   fe_det_thr,
  output wire [7:0]   fe_zstep,
  output wire         cand_free,
  output wire         eng_start,
  output wire [1:0]   eng_groups_m1,
  output wire [1:0]   eng_passes_m1,
  output wire [31:0]  eng_act_thr,
  output wire [15:0]  eng_seed,
  output wire [4:0]   eng_cand_count,
  output wire [127:0] eng_cand_phase,
  output wire         est_rd_en,
  output wire [7:0]   est_rd_row,
  output wire         ev_overflow,
  output wire         ev_section_error,
  output wire         ev_report_done,
  output wire         ev_abort,
  output wire [127:0] m_axis_tdata,
  output wire [1:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid
);

  // POWER CONTROL
  wire iso_n;

  mad_power u_power (
    .clk           (clk),
    .core_rst      (core_rst),
    .pwr_iso_en    (pwr_iso_en),
    .pwr_msg_rst_n (pwr_msg_rst_n),
    .msg_busy      (msg_busy),
    .scan_en       (scan_en),
    .iso_n         (iso_n),
    .msg_rst       (msg_rst),
    .msg_ready     (msg_ready),
    .msg_clk       ()
  );

  // CLAMPS
  wire         eng_done_c;
  wire [2:0]   eng_passes_run_c;
  wire         res_valid_c;
  wire [3:0]   res_index_c;
  wire         res_accept_c;
  wire [2:0]   res_pass_c;
  wire [31:0]  res_energy_c;
  wire [127:0] est_rd_data_c;

  mad_iso u_iso (
    .iso_n            (iso_n),
    .iso_pin_n        (1'b1),
    .eng_done         (eng_done),
    .eng_passes_run   (eng_passes_run),
    .res_valid        (result[40]),
    .res_index        (result[39:36]),
    .res_accept       (result[35]),
    .res_pass         (result[34:32]),
    .res_energy       (result[31:0]),
    .est_rd_data      (est_rd_data),
    .scan_out         (4'd0),
    .eng_done_c       (eng_done_c),
    .eng_passes_run_c (eng_passes_run_c),
    .res_valid_c      (res_valid_c),
    .res_index_c      (res_index_c),
    .res_accept_c     (res_accept_c),
    .res_pass_c       (res_pass_c),
    .res_energy_c     (res_energy_c),
    .est_rd_data_c    (est_rd_data_c),
    .scan_out_c       ()
  );

  // CANDIDATE BUFFER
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
    .clk               (clk),
    .rst               (core_rst),
    .msg_ready         (msg_ready),
    .msg_busy          (msg_busy),
    .idle              (idle),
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

  // REPORT
  mad_report u_report (
    .clk               (clk),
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

endmodule
