  // STORE 0 IS WRITTEN BEFORE IT IS READ
  `define G(x) gold_u_engine_u_scale_``x
  reg written = 1'b0;
  always @(posedge clk)
    if (rst)
      written <= 1'b0;
    else if ((gold_u_engine_land2_valid && gold_u_engine_land2_stream == 2'd0)
             || (`G(estimate_valid) && !gold_u_engine_land2_valid && !gold_u_engine_tag_prb[0] && `G(estimate_part) == 3'd0))
      written <= 1'b1;

  wire store_read = gold_u_engine_copy_now
                    || (`G(estimate_valid) && `G(estimate_part) == 3'd1 && gold_u_engine_tag_prb[0]);

  always @* assert (!store_read || written);
