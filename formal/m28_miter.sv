// Equivalence miter of the clamps as nuthatch_mad connects them against mutant 28, behind one switched domain.
module m28_miter (
  input wire         clk,
  input wire         rst,
  input wire         iso_n,
  input wire         pwr_iso_en,
  input wire         res_wr_en,
  input wire [8:0]   res_wr_addr,
  input wire [127:0] res_wr_data,
  input wire         eng_start,
  input wire [1:0]   eng_groups_m1,
  input wire [1:0]   eng_passes_m1,
  input wire [31:0]  eng_act_thr,
  input wire [15:0]  eng_seed,
  input wire [4:0]   eng_cand_count,
  input wire [127:0] eng_cand_phase,
  input wire         est_rd_en,
  input wire [7:0]   est_rd_row
);

  // The switched domain takes nothing from the clamps, so both clamp banks share it
  wire         eng_done;
  wire [2:0]   eng_passes_run;
  wire         res_valid;
  wire [3:0]   res_index;
  wire         res_accept;
  wire [2:0]   res_pass;
  wire [31:0]  res_energy;
  wire [127:0] est_rd_data;
  wire [3:0]   scan_out;

  mad_msg u_msg (
    .clk (clk), .rst (rst), .scan_en (1'b0), .res_wr_en (res_wr_en), .res_wr_addr (res_wr_addr),
    .res_wr_data (res_wr_data), .eng_start (eng_start), .eng_groups_m1 (eng_groups_m1), .eng_passes_m1 (eng_passes_m1),
    .eng_act_thr (eng_act_thr), .eng_seed (eng_seed), .eng_cand_count (eng_cand_count), .eng_cand_phase (eng_cand_phase),
    .eng_done (eng_done), .eng_passes_run (eng_passes_run), .res_valid (res_valid), .res_index (res_index),
    .res_accept (res_accept), .res_pass (res_pass), .res_energy (res_energy), .est_rd_en (est_rd_en),
    .est_rd_row (est_rd_row), .est_rd_data (est_rd_data), .scan_out (scan_out)
  );

  `define ISO_OUTPUTS(p) \
    wire p``_eng_done; wire [2:0] p``_eng_passes_run; wire p``_res_valid; wire [3:0] p``_res_index; \
    wire p``_res_accept; wire [2:0] p``_res_pass; wire [31:0] p``_res_energy; wire [127:0] p``_est_rd_data; \
    wire [3:0] p``_scan_out;

  `define ISO_PORTS(p) .iso_n (iso_n), `ISO_PORTS_PINS(p)

  `define ISO_PORTS_PINS(p) \
    .eng_done (eng_done), .eng_passes_run (eng_passes_run), .res_valid (res_valid), \
    .res_index (res_index), .res_accept (res_accept), .res_pass (res_pass), .res_energy (res_energy), \
    .est_rd_data (est_rd_data), .scan_out (scan_out), .eng_done_c (p``_eng_done), \
    .eng_passes_run_c (p``_eng_passes_run), .res_valid_c (p``_res_valid), .res_index_c (p``_res_index), \
    .res_accept_c (p``_res_accept), .res_pass_c (p``_res_pass), .res_energy_c (p``_res_energy), \
    .est_rd_data_c (p``_est_rd_data), .scan_out_c (p``_scan_out)

  `ISO_OUTPUTS(gold)
  `ISO_OUTPUTS(gate)

  // As connected in nuthatch_mad, and as the mutant connects it. The fault
  // also ties the register input of the clamps high, which is not equivalent.
  mad_iso gold (.iso_pin_n (~pwr_iso_en), `ISO_PORTS(gold));
`ifdef FAULT
  mad_iso gate (.iso_pin_n (1'b1), .iso_n (1'b1), `ISO_PORTS_PINS(gate));
`else
  mad_iso gate (.iso_pin_n (1'b1), `ISO_PORTS(gate));
`endif

  always @* begin
    assert ({gold_eng_done, gold_eng_passes_run, gold_res_valid, gold_res_index, gold_res_accept, gold_res_pass,
             gold_res_energy, gold_est_rd_data, gold_scan_out}
         == {gate_eng_done, gate_eng_passes_run, gate_res_valid, gate_res_index, gate_res_accept, gate_res_pass,
             gate_res_energy, gate_est_rd_data, gate_scan_out});
  end

endmodule
