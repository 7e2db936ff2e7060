  // The estimate word may differ between the copies except when stage 3
  // takes an estimate beat, where m95 and m95_block prove it equal.
  wire gold_aborting = gold_est_open && !head_engine_live;
  wire gold_stage3_write = gold_s3_valid && !(gold_aborting && gold_s3_kind == 2'd2);

  always @* assume (!(gold_stage3_write && gold_s3_kind == 2'd2) || gold_est_rd_data == gate_est_rd_data);
