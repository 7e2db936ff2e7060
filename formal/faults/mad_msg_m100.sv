// Not equivalent: ingress never writes residual macro 1, so odd words stay stale.
module mad_msg (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         res_wr_en,
  input  wire [8:0]   res_wr_addr,
  input  wire [127:0] res_wr_data,

  input  wire         eng_start,
  input  wire [1:0]   eng_groups_m1,
  input  wire [1:0]   eng_passes_m1,
  input  wire [31:0]  eng_act_thr,
  input  wire [15:0]  eng_seed,
  input  wire [4:0]   eng_cand_count,
  input  wire [127:0] eng_cand_phase,
  output wire         eng_done,
  output wire [2:0]   eng_passes_run,

  output wire         res_valid,
  output wire [3:0]   res_index,
  output wire         res_accept,
  output wire [2:0]   res_pass,
  output wire [31:0]  res_energy,

  input  wire         est_rd_en,
  input  wire [7:0]   est_rd_row,
  output wire [127:0] est_rd_data,

  output wire [3:0]   scan_out
);

  // LOOP CONTROL
  wire        busy;
  wire        init;
  wire        cmd_valid;
  wire        cmd_cancel;
  wire [3:0]  cmd_index;
  wire [7:0]  cmd_phase;
  wire        cmd_ready;
  wire        engine_idle;
  wire        done_valid;
  wire [3:0]  done_index;
  wire        done_accept;
  wire [31:0] done_energy;

  mad_loop u_loop (
    .clk         (clk),
    .rst         (rst),
    .eng_start   (eng_start),
    .passes_m1   (eng_passes_m1),
    .cand_count  (eng_cand_count),
    .cand_phase  (eng_cand_phase),
    .eng_done    (eng_done),
    .passes_run  (eng_passes_run),
    .res_valid   (res_valid),
    .res_index   (res_index),
    .res_accept  (res_accept),
    .res_pass    (res_pass),
    .res_energy  (res_energy),
    .busy        (busy),
    .init        (init),
    .cmd_valid   (cmd_valid),
    .cmd_cancel  (cmd_cancel),
    .cmd_index   (cmd_index),
    .cmd_phase   (cmd_phase),
    .cmd_ready   (cmd_ready),
    .engine_idle (engine_idle),
    .done_valid  (done_valid),
    .done_index  (done_index),
    .done_accept (done_accept),
    .done_energy (done_energy)
  );

  // ENGINE
  wire         eng_res_rd_en;
  wire         eng_res_rd_macro;
  wire [7:0]   eng_res_rd_row;
  wire         eng_res_wr_en;
  wire         eng_res_wr_macro;
  wire [7:0]   eng_res_wr_row;
  wire [127:0] eng_res_wr_data;
  wire         eng_est_rd_en;
  wire         eng_est_rd_mem;
  wire [7:0]   eng_est_rd_row;
  wire         eng_est_wr_en;
  wire         eng_est_wr_mem;
  wire [7:0]   eng_est_wr_row;
  wire [63:0]  eng_est_wr_data;
  wire [127:0] res_rd_data0;
  wire [127:0] res_rd_data1;
  wire [63:0]  est_rd_data0;
  wire [63:0]  est_rd_data1;

  mad_engine u_engine (
    .clk          (clk),
    .rst          (rst),
    .init         (init),
    .seed         (eng_seed),
    .groups_m1    (eng_groups_m1),
    .act_thr      (eng_act_thr),
    .cmd_valid    (cmd_valid),
    .cmd_cancel   (cmd_cancel),
    .cmd_index    (cmd_index),
    .cmd_phase    (cmd_phase),
    .cmd_ready    (cmd_ready),
    .idle         (engine_idle),
    .done_valid   (done_valid),
    .done_index   (done_index),
    .done_accept  (done_accept),
    .done_energy  (done_energy),
    .res_rd_en    (eng_res_rd_en),
    .res_rd_macro (eng_res_rd_macro),
    .res_rd_row   (eng_res_rd_row),
    .res_rd_data0 (res_rd_data0),
    .res_rd_data1 (res_rd_data1),
    .res_wr_en    (eng_res_wr_en),
    .res_wr_macro (eng_res_wr_macro),
    .res_wr_row   (eng_res_wr_row),
    .res_wr_data  (eng_res_wr_data),
    .est_rd_en    (eng_est_rd_en),
    .est_rd_mem   (eng_est_rd_mem),
    .est_rd_row   (eng_est_rd_row),
    .est_rd_data0 (est_rd_data0),
    .est_rd_data1 (est_rd_data1),
    .est_wr_en    (eng_est_wr_en),
    .est_wr_mem   (eng_est_wr_mem),
    .est_wr_row   (eng_est_wr_row),
    .est_wr_data  (eng_est_wr_data)
  );

  // RESIDUAL MEMORIES
  // Ingress owns the write ports while the loop is not busy, the engine
  // otherwise. Reset masks every enable, so the macros see no unknown
  // request while the flops behind the muxes are still unset.
  wire         res0_rd_en = ~rst & eng_res_rd_en & ~eng_res_rd_macro;
  wire         res1_rd_en = ~rst & eng_res_rd_en & eng_res_rd_macro;
  wire         res0_wr_en = ~rst & (busy ? (eng_res_wr_en & ~eng_res_wr_macro) : (res_wr_en & ~res_wr_addr[0]));
  wire         res1_wr_en = ~rst & (busy ? (eng_res_wr_en & eng_res_wr_macro) : 1'b0);
  wire [7:0]   res_wr_row = busy ? eng_res_wr_row : res_wr_addr[8:1];
  wire [127:0] res_wr_word = busy ? eng_res_wr_data : res_wr_data;

  sram_256x128 u_res0 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (res0_rd_en),
    .rd_addr (eng_res_rd_row),
    .wr_en   (res0_wr_en),
    .wr_addr (res_wr_row),
    .wr_data (res_wr_word),
    .rd_data (res_rd_data0)
  );

  sram_256x128 u_res1 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (res1_rd_en),
    .rd_addr (eng_res_rd_row),
    .wr_en   (res1_wr_en),
    .wr_addr (res_wr_row),
    .wr_data (res_wr_word),
    .rd_data (res_rd_data1)
  );

  // ESTIMATE MEMORIES
  // The report owns the read ports while the loop is not busy.
  wire       est0_rd_en = ~rst & (busy ? (eng_est_rd_en & ~eng_est_rd_mem) : est_rd_en);
  wire       est1_rd_en = ~rst & (busy ? (eng_est_rd_en & eng_est_rd_mem) : est_rd_en);
  wire       est0_wr_en = ~rst & eng_est_wr_en & ~eng_est_wr_mem;
  wire       est1_wr_en = ~rst & eng_est_wr_en & eng_est_wr_mem;
  wire [7:0] est_row = busy ? eng_est_rd_row : est_rd_row;

  sram_256x64 u_est0 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (est0_rd_en),
    .rd_addr (est_row),
    .wr_en   (est0_wr_en),
    .wr_addr (eng_est_wr_row),
    .wr_data (eng_est_wr_data),
    .rd_data (est_rd_data0)
  );

  sram_256x64 u_est1 (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (est1_rd_en),
    .rd_addr (est_row),
    .wr_en   (est1_wr_en),
    .wr_addr (eng_est_wr_row),
    .wr_data (eng_est_wr_data),
    .rd_data (est_rd_data1)
  );

  assign est_rd_data = {est_rd_data1, est_rd_data0};

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = 4'd0;

endmodule
