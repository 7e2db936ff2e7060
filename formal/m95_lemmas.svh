  // ESTIMATE MEMORY 0
  // Both copies present the same address whenever both enable the macro, so
  // a read returns one word to both. An idle macro drives any value.
  (* anyseq *) wire [63:0] est0_word;
  (* anyseq *) wire [63:0] gold_idle_word;
  (* anyseq *) wire [63:0] gate_idle_word;
  reg [63:0] gold_est0_out = 64'd0;
  reg [63:0] gate_est0_out = 64'd0;

  always @(posedge clk) begin
    gold_est0_out <= gold_u_est0_u_macro_ce_in ? est0_word : gold_idle_word;
    gate_est0_out <= gate_u_est0_u_macro_ce_in ? est0_word : gate_idle_word;
  end

  assign gold_u_est0_u_macro_rd_out = gold_est0_out;
  assign gate_u_est0_u_macro_rd_out = gate_est0_out;

  // READS THAT ARE USED
  // A report read is used two cycles later, and so is an engine prefetch of an even PRB pair.
  wire gold_est0_read = !rst && (gold_u_loop_busy ? (gold_u_engine_prefetch_active && !gold_u_engine_prefetch_prb[1]) : est_rd_en);
  wire gold_est0_write = !rst && gold_u_engine_u_scale_estimate_valid && gold_u_engine_u_scale_estimate_part[0]
                         && gold_u_engine_tag_prb[0] && !gold_u_engine_tag_prb[1];
  reg report_read1 = 1'b0;
  reg report_read2 = 1'b0;

  always @(posedge clk) begin
    report_read1 <= est_rd_en && !rst;
    report_read2 <= report_read1;
  end

  wire engine_use1 = gold_u_engine_land1_valid && !gold_u_engine_land1_prb[1];
  wire engine_use2 = gold_u_engine_land2_valid && !gold_u_engine_land2_prb[1];

  // Proved of the original block by m95_block and m95_collide
  always @* assume (!est_rd_en || !gold_u_loop_busy);
  always @* assume (!(gold_est0_read && gold_est0_write));

  always @* begin
    // writes are the same
    assert (gold_u_est0_u_macro_we_in == gate_u_est0_u_macro_we_in);
    if (gold_u_est0_u_macro_we_in)
      assert (gold_u_est0_u_macro_addr_in == gate_u_est0_u_macro_addr_in && gold_u_est0_u_macro_wd_in == gate_u_est0_u_macro_wd_in);
    if (gold_u_est0_u_macro_ce_in && gate_u_est0_u_macro_ce_in)
      assert (gold_u_est0_u_macro_addr_in == gate_u_est0_u_macro_addr_in);

    // a used read is in flight in both copies, then lands in both
    if (report_read1 || engine_use1)
      assert (gold_u_est0_rd_pending && gate_u_est0_rd_pending && gold_est0_out == gate_est0_out);
    if (report_read2 || engine_use2)
      assert (gold_u_est0_rd_data == gate_u_est0_rd_data);
    if (report_read2)
      assert (gold_est_rd_data == gate_est_rd_data);

    // the engine works only inside a busy loop
    assert (gold_u_loop_busy == (gold_u_loop_state != 3'd0 && gold_u_loop_state != 3'd6));
    if (gold_u_loop_cmd_valid || gold_u_engine_run || gold_u_engine_prefetch_active || gold_u_engine_land1_valid
        || gold_u_engine_land2_valid)
      assert (gold_u_loop_busy);
  end
