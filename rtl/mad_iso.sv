// Isolation clamps on every output of the VDD_MSG domain, built from kit AND gates.
(* keep *)
module mad_iso (
  input  wire         iso_n,
  input  wire         iso_pin_n,

  input  wire         eng_done,
  input  wire [2:0]   eng_passes_run,
  input  wire         res_valid,
  input  wire [3:0]   res_index,
  input  wire         res_accept,
  input  wire [2:0]   res_pass,
  input  wire [31:0]  res_energy,
  input  wire [127:0] est_rd_data,
  input  wire [3:0]   scan_out,

  output wire         eng_done_c,
  output wire [2:0]   eng_passes_run_c,
  output wire         res_valid_c,
  output wire [3:0]   res_index_c,
  output wire         res_accept_c,
  output wire [2:0]   res_pass_c,
  output wire [31:0]  res_energy_c,
  output wire [127:0] est_rd_data_c,
  output wire [3:0]   scan_out_c
);

  // ENGINE HANDSHAKE
  (* keep *)
  AND2x2_ASAP7_75t_R u_clamp_eng_done_0 (
    .A (eng_done),
    .B (iso_n),
    .Y (eng_done_c)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_eng_passes_run
    (* keep *)
    AND2x2_ASAP7_75t_R u_clamp (
      .A (eng_passes_run[bit_index]),
      .B (iso_n),
      .Y (eng_passes_run_c[bit_index])
    );
  end

  // ESTIMATE RESULTS
  (* keep *)
  AND2x2_ASAP7_75t_R u_clamp_res_valid_0 (
    .A (res_valid),
    .B (iso_n),
    .Y (res_valid_c)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_res_index
    (* keep *)
    AND2x2_ASAP7_75t_R u_clamp (
      .A (res_index[bit_index]),
      .B (iso_n),
      .Y (res_index_c[bit_index])
    );
  end

  (* keep *)
  AND2x2_ASAP7_75t_R u_clamp_res_accept_0 (
    .A (res_accept),
    .B (iso_n),
    .Y (res_accept_c)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_res_pass
    (* keep *)
    AND2x2_ASAP7_75t_R u_clamp (
      .A (res_pass[bit_index]),
      .B (iso_n),
      .Y (res_pass_c[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_res_energy
    (* keep *)
    AND2x2_ASAP7_75t_R u_clamp (
      .A (res_energy[bit_index]),
      .B (iso_n),
      .Y (res_energy_c[bit_index])
    );
  end

  // ESTIMATE READ DATA
  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_est_rd_data
    (* keep *)
    AND2x2_ASAP7_75t_R u_clamp (
      .A (est_rd_data[bit_index]),
      .B (iso_n),
      .Y (est_rd_data_c[bit_index])
    );
  end

  // SCAN OUTPUTS
  // These follow the pin, because the isolation register holds shift data during scan.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_scan_out
    (* keep *)
    AND2x2_ASAP7_75t_R u_clamp (
      .A (scan_out[bit_index]),
      .B (iso_pin_n),
      .Y (scan_out_c[bit_index])
    );
  end

endmodule
