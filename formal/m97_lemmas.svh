  // STRAY PART
  // After a reset the mutant carries one stray part, of part number 0, down
  // the scaling pipeline. It never meets a real part and writes only the
  // low half of store 0, which the engine writes again before reading it.
  `define G(x) gold_u_engine_u_scale_``x
  `define M(x) gate_u_engine_u_scale_``x
  wire tp = `M(product_valid) & !`G(product_valid);
  wire ts = `M(shifted_valid) & !`G(shifted_valid);
  wire te = `M(estimate_valid) & !`G(estimate_valid);
  wire [3:1] g_square_valid = `G(square_valid);
  wire [3:1] m_square_valid = `M(square_valid);
  wire [3:1] tq = m_square_valid & ~g_square_valid;
  wire stray = tp | ts | te | (|tq);

  // low half of store 0 written in the original since the last reset
  reg written = 1'b0;
  always @(posedge clk)
    if (rst)
      written <= 1'b0;
    else if ((gold_u_engine_land2_valid && gold_u_engine_land2_stream == 2'd0)
             || (`G(estimate_valid) && !gold_u_engine_land2_valid && !gold_u_engine_tag_prb[0] && `G(estimate_part) == 3'd0))
      written <= 1'b1;

  // reads of store 0: a copy into h_now, or an odd-PRB estimate write of stream 0
  wire store_read = gold_u_engine_copy_now
                    || (`G(estimate_valid) && `G(estimate_part) == 3'd1 && gold_u_engine_tag_prb[0]);

  // Proved of the original mad_msg by m97_store
  always @* assume (!store_read || written);

  // A VDD_MSG reset lasts at least three cycles, proved of mad_power by msg_reset
  reg [3:1] reset_history = 3'd0;
  always @(posedge clk)
    reset_history <= {reset_history[2:1], rst};
  always @* assume (!(reset_history[1] && !rst) || reset_history[3:2] == 2'b11);

  always @* begin
    // valids differ only by the stray part
    assert (!(`G(product_valid) && !`M(product_valid)));
    assert (!(`G(shifted_valid) && !`M(shifted_valid)));
    assert (!(`G(estimate_valid) && !`M(estimate_valid)));
    assert ((g_square_valid & ~m_square_valid) == 3'd0);
    assert ($countones({tp, ts, te, tq}) <= 1);

    // where the stray part is, nothing real is there or ahead of it
    assert (!tp || reset_history[1]);
    if (tp) assert (!`G(shifted_valid) && !`G(estimate_valid) && `G(square_valid) == 3'd0
                    && !gold_u_engine_prefetch_active && !gold_u_engine_land1_valid && !gold_u_engine_land2_valid && !written);
    if (reset_history[1]) assert (`G(walk_part) == 3'd0);
    if (reset_history[2]) assert (`G(value_part) == 3'd0);
    if (reset_history[3]) assert (`G(product_part) == 3'd0);
    if (ts) assert (`G(shifted_part) == 3'd0 && !`G(estimate_valid) && `G(square_valid) == 3'd0
                    && !gold_u_engine_land1_valid && !gold_u_engine_land2_valid && !written);
    if (te) assert (`G(estimate_part) == 3'd0 && `G(square_valid) == 3'd0 && !gold_u_engine_land2_valid && !written);
    if (tq[1]) assert (`G(square_part_1_) == 3'd0 && `G(square_valid) == 3'd0);
    if (tq[2]) assert (`G(square_part_2_) == 3'd0 && g_square_valid[3:2] == 2'd0);
    if (tq[3]) assert (`G(square_part_3_) == 3'd0 && !g_square_valid[3]);

    // and the loop cannot ask the engine whether it is idle yet
    if (stray) assert ((gold_u_loop_state == 3'd0 || (gold_u_loop_state == 3'd1
                        && (gold_u_loop_init || gold_u_engine_u_dmrs_filling)))
                       && !gold_u_loop_cmd_valid && !gold_u_engine_run && !gold_u_engine_issue_valid && !gold_u_engine_ref_valid
                       && !gold_u_engine_held_valid && !gold_u_engine_slot1_valid && !gold_u_engine_slot2_valid
                       && !gold_u_engine_slot3_valid && !gold_u_engine_final_valid && !`G(walk_valid) && !`G(value_valid));

    // the DMRS signs of the next occasion have only just started
    if (tp) assert (gold_u_loop_state == 3'd0 && !gold_u_loop_init && !gold_u_engine_u_dmrs_filling);
    if (ts) assert (!gold_u_engine_u_dmrs_filling);
    if (te) assert (!gold_u_engine_u_dmrs_filling || gold_u_engine_u_dmrs_count == 7'd0);
    if (tq[1]) assert (!gold_u_engine_u_dmrs_filling || gold_u_engine_u_dmrs_count <= 7'd1);
    if (tq[2]) assert (!gold_u_engine_u_dmrs_filling || gold_u_engine_u_dmrs_count <= 7'd2);
    if (tq[3]) assert (!gold_u_engine_u_dmrs_filling || gold_u_engine_u_dmrs_count <= 7'd3);

    // the loop offers a command only while it walks the candidates
    if (gold_u_loop_state != 3'd2 && gold_u_loop_state != 3'd4) assert (!gold_u_loop_cmd_valid);

    // parts follow each other one a cycle, so an odd part has its even part one stage ahead
    if (`G(walk_valid) && `G(walk_part[0])) assert (`G(value_valid) && `G(value_part) == `G(walk_part) - 3'd1);
    if (`G(value_valid) && `G(value_part[0])) assert (`G(product_valid) && `G(product_part) == `G(value_part) - 3'd1);
    if (`G(product_valid) && `G(product_part[0])) assert (`G(shifted_valid) && `G(shifted_part) == `G(product_part) - 3'd1);
    if (`G(shifted_valid) && `G(shifted_part[0])) assert (`G(estimate_valid) && `G(estimate_part) == `G(shifted_part) - 3'd1);
    if (`G(estimate_valid) && `G(estimate_part[0])) assert (g_square_valid[1] && `G(square_part_1_) == `G(estimate_part) - 3'd1);
    if (g_square_valid[1] && `G(square_part_1_[0])) assert (g_square_valid[2] && `G(square_part_2_) == `G(square_part_1_) - 3'd1);
    if (g_square_valid[2] && `G(square_part_2_[0])) assert (g_square_valid[3] && `G(square_part_3_) == `G(square_part_2_) - 3'd1);

    // the even halves the stray part may have overwritten are rewritten before their odd partners use them
    if (`G(estimate_valid) && `G(estimate_part[0])) assert (`G(estimate_re) == `M(estimate_re));
    if (g_square_valid[3] && `G(square_part_3_[0])) assert (`G(square_re) == `M(square_re));
    assert (`G(store_0_[31:16]) == `M(store_0_[31:16]));
    if (written) assert (`G(store_0_) == `M(store_0_));
  end
