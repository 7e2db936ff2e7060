  // CANDIDATE ROWS BEHIND THE MUTANT
  // A partial result writes its energy, and maybe the accepted bit, into the
  // row of its candidate. The final result of the same pass overwrites both,
  // unless VDD_MSG goes away first, and then the occasion is aborted and its
  // engine fields are never reported.
  `define O(x) gold_u_occasion_``x
  `define P(x) gate_u_occasion_``x
  `define R(x) gold_u_report_``x

  wire        gold_res_valid = gold_result[40];
  wire        gold_res_accept = gold_result[35];
  wire        gate_res_valid = gate_result[40];
  wire [3:0]  gate_res_index = gate_result[39:36];
  wire        gate_res_accept = gate_result[35];
  wire [2:0]  gate_res_pass = gate_result[34:32];

  // Registers of VDD_MSG move only on an edge of msg_clk, which comes at
  // the end of a cycle with msg_rst, msg_busy or scan_en high.
  wire tick = gold_u_power_msg_rst || gold_msg_busy || scan_en;

  // the pending partial result, as m96 follows it at the ports of mad_msg
  reg       pending = 1'b0;
  reg [3:0] pending_index = 4'd0;
  reg [2:0] pending_pass = 3'd0;
  reg       pending_accept = 1'b0;

  always @(posedge clk)
    if (tick) begin
      if (gold_u_power_msg_rst || gold_res_valid) begin
        pending <= 1'b0;
        pending_accept <= 1'b0;
      end else if (gate_res_valid) begin
        pending <= 1'b1;
        pending_index <= gate_res_index;
        pending_pass <= gate_res_pass;
        pending_accept <= gate_res_accept || pending_accept;
      end
    end

  // Proved of the two copies of mad_msg by m96
  always @* begin
    if (gold_res_valid) assume (gate_result == gold_result);
    if (gate_res_valid && pending) assume (gate_res_index == pending_index && gate_res_pass == pending_pass);
    if (gold_res_valid && pending_accept) assume (gold_res_accept);
    if (gate_res_valid && `O(eng_cand_count) <= 5'd16) assume ({1'b0, gate_res_index} < `O(eng_cand_count));
    if (pending || gate_res_valid) assume (!eng_done);
    assume (!pending_accept || pending);
  end

  // BLOCK RULES
  wire [1:0]  head = `O(oldest[1:0]);
  wire        head_entry = `O(head_entry);
  wire [1:0]  entry_state_0 = `O(entry_state_0_);
  wire [1:0]  entry_state_1 = `O(entry_state_1_);
  wire [4:0]  entry_count_0 = `O(entry_count_0_);
  wire [4:0]  entry_count_1 = `O(entry_count_1_);
  wire [1:0]  head_state = head_entry ? entry_state_1 : entry_state_0;
  wire [4:0]  head_count = head_entry ? entry_count_1 : entry_count_0;
  wire [1:0]  alloc_state = `O(alloc_entry) ? entry_state_1 : entry_state_0;
  wire [1:0]  fill_state = `O(fill_entry) ? entry_state_1 : entry_state_0;
  wire [31:0] row_load = {31'd0, cand_wr_en} << {`O(fill_entry), cand_wr_index};
  wire        abort_now = `O(res_busy) && !gold_msg_ready;
  wire        eng_done_c = eng_done && gold_u_power_iso_n;
  wire        engine_due = `O(in_flight) != 3'd0 && !`O(ticket_prach_error[head]) && head_state == 2'd2
                           && head_count != 5'd0 && `O(ticket_dmrs_stored[head]) && !`O(ticket_dmrs_wait[head])
                           && !`O(ticket_dmrs_error[head]) && !`O(ticket_aborted[head]);
  wire        engine_launch = engine_due && !`O(engine_ran) && !`O(eng_start) && `O(dmrs_settle) == 2'd0
                              && `O(res_busy) && `O(res_owner) == head && gold_msg_ready && !eng_done_c;

  reg [31:0] loaded = 32'd0;
  reg [1:0]  used = 2'd0;
  wire [1:0] using_entry = {engine_launch && head_entry, engine_launch && !head_entry};

  always @(posedge clk)
    if (det_start) begin
      loaded <= (loaded | row_load) & (`O(alloc_entry) ? 32'h0000ffff : 32'hffff0000);
      used <= (used | using_entry) & (`O(alloc_entry) ? 2'b01 : 2'b10);
    end else begin
      loaded <= loaded | row_load;
      used <= used | using_entry;
    end

  wire [15:0] need_0 = 16'hffff >> (5'd16 - entry_count_0);
  wire [15:0] need_1 = 16'hffff >> (5'd16 - entry_count_1);

  // Proved of the original block by m96_writes, m96_reads and m96_control
  always @* begin
    if (`O(eng_start))
      assume (`O(res_busy) && `O(res_owner) == head && !`O(head_valid));
    if (entry_state_0 == 2'd2)
      assume (entry_count_0 <= 5'd16 && (need_0 & ~loaded[15:0]) == 16'd0);
    if (entry_state_1 == 2'd2)
      assume (entry_count_1 <= 5'd16 && (need_1 & ~loaded[31:16]) == 16'd0);
    if (det_start)
      assume (alloc_state == 2'd0);
    if (det_done)
      assume (fill_state == 2'd1);
    if (engine_launch)
      assume (!used[head_entry] && !`O(head_valid));
    if (cand_wr_en && `O(eng_start))
      assume (`O(fill_entry) != head_entry);
    if (`R(s2_valid) && `R(s2_kind) == 2'd1)
      assume (`O(head_valid) && {1'b0, `R(cand_rd_index)} < `O(head_cand_count));
    if (`R(report_done))
      assume (`O(head_valid));
  end

  // ROWS
  // An entry is spoiled when a run on it ends in an abort, which may leave a
  // partial result behind. Its rows are loaded again before any use.
  reg [1:0] spoiled = 2'd0;

  always @(posedge clk) begin
    if (entry_state_0 == 2'd0)
      spoiled[0] <= 1'b0;
    else if (`O(eng_start) && abort_now && !head_entry)
      spoiled[0] <= 1'b1;
    if (entry_state_1 == 2'd0)
      spoiled[1] <= 1'b0;
    else if (`O(eng_start) && abort_now && head_entry)
      spoiled[1] <= 1'b1;
  end

  // rows of both copies
  wire [93:0] gold_rows [0:31];
  wire [93:0] gate_rows [0:31];

  assign gold_rows[0] = `O(cand_row_0_);
  assign gate_rows[0] = `P(cand_row_0_);
  assign gold_rows[1] = `O(cand_row_1_);
  assign gate_rows[1] = `P(cand_row_1_);
  assign gold_rows[2] = `O(cand_row_2_);
  assign gate_rows[2] = `P(cand_row_2_);
  assign gold_rows[3] = `O(cand_row_3_);
  assign gate_rows[3] = `P(cand_row_3_);
  assign gold_rows[4] = `O(cand_row_4_);
  assign gate_rows[4] = `P(cand_row_4_);
  assign gold_rows[5] = `O(cand_row_5_);
  assign gate_rows[5] = `P(cand_row_5_);
  assign gold_rows[6] = `O(cand_row_6_);
  assign gate_rows[6] = `P(cand_row_6_);
  assign gold_rows[7] = `O(cand_row_7_);
  assign gate_rows[7] = `P(cand_row_7_);
  assign gold_rows[8] = `O(cand_row_8_);
  assign gate_rows[8] = `P(cand_row_8_);
  assign gold_rows[9] = `O(cand_row_9_);
  assign gate_rows[9] = `P(cand_row_9_);
  assign gold_rows[10] = `O(cand_row_10_);
  assign gate_rows[10] = `P(cand_row_10_);
  assign gold_rows[11] = `O(cand_row_11_);
  assign gate_rows[11] = `P(cand_row_11_);
  assign gold_rows[12] = `O(cand_row_12_);
  assign gate_rows[12] = `P(cand_row_12_);
  assign gold_rows[13] = `O(cand_row_13_);
  assign gate_rows[13] = `P(cand_row_13_);
  assign gold_rows[14] = `O(cand_row_14_);
  assign gate_rows[14] = `P(cand_row_14_);
  assign gold_rows[15] = `O(cand_row_15_);
  assign gate_rows[15] = `P(cand_row_15_);
  assign gold_rows[16] = `O(cand_row_16_);
  assign gate_rows[16] = `P(cand_row_16_);
  assign gold_rows[17] = `O(cand_row_17_);
  assign gate_rows[17] = `P(cand_row_17_);
  assign gold_rows[18] = `O(cand_row_18_);
  assign gate_rows[18] = `P(cand_row_18_);
  assign gold_rows[19] = `O(cand_row_19_);
  assign gate_rows[19] = `P(cand_row_19_);
  assign gold_rows[20] = `O(cand_row_20_);
  assign gate_rows[20] = `P(cand_row_20_);
  assign gold_rows[21] = `O(cand_row_21_);
  assign gate_rows[21] = `P(cand_row_21_);
  assign gold_rows[22] = `O(cand_row_22_);
  assign gate_rows[22] = `P(cand_row_22_);
  assign gold_rows[23] = `O(cand_row_23_);
  assign gate_rows[23] = `P(cand_row_23_);
  assign gold_rows[24] = `O(cand_row_24_);
  assign gate_rows[24] = `P(cand_row_24_);
  assign gold_rows[25] = `O(cand_row_25_);
  assign gate_rows[25] = `P(cand_row_25_);
  assign gold_rows[26] = `O(cand_row_26_);
  assign gate_rows[26] = `P(cand_row_26_);
  assign gold_rows[27] = `O(cand_row_27_);
  assign gate_rows[27] = `P(cand_row_27_);
  assign gold_rows[28] = `O(cand_row_28_);
  assign gate_rows[28] = `P(cand_row_28_);
  assign gold_rows[29] = `O(cand_row_29_);
  assign gate_rows[29] = `P(cand_row_29_);
  assign gold_rows[30] = `O(cand_row_30_);
  assign gate_rows[30] = `P(cand_row_30_);
  assign gold_rows[31] = `O(cand_row_31_);
  assign gate_rows[31] = `P(cand_row_31_);

  // a partial result that accepted is written while the run lasts
  wire gold_write = gold_res_valid && gold_u_power_iso_n && `O(eng_start);
  wire gate_write = gate_res_valid && gold_u_power_iso_n && `O(eng_start);
  reg  stained = 1'b0;

  always @(posedge clk)
    if (core_rst || abort_now || gold_write || !`O(eng_start))
      stained <= 1'b0;
    else if (gate_write && gate_res_accept)
      stained <= 1'b1;

  wire        in_flight_row = pending && `O(eng_start);
  wire [4:0]  pending_row = {head_entry, pending_index};
  wire [93:0] gold_pending_row = gold_rows[pending_row];
  wire [93:0] gate_pending_row = gate_rows[pending_row];
  wire        bump = stained && !gold_pending_row[58];

  genvar r;
  generate
    for (r = 0; r < 32; r = r + 1) begin : g_row
      wire [93:0] gold_row = gold_rows[r];
      wire [93:0] gate_row = gate_rows[r];
      wire [1:0]  state = r[4] ? entry_state_1 : entry_state_0;
      wire        allowed = !loaded[r] || state == 2'd0 || spoiled[r[4]];
      wire        partial = in_flight_row && pending_row == r;

      always @* begin
        assert (gold_row[57:0] == gate_row[57:0]);
        if (!allowed && !partial) assert (gold_row == gate_row);
        if (!allowed && partial && !stained) assert (gold_row[61:58] == gate_row[61:58]);
        if (!allowed && partial && stained) assert (gate_row[61:58] == {pending_pass, 1'b1});
      end
    end
  endgenerate

  always @* begin
    // msg_ready is the inverse of msg_rst but for the first cycle, and isolation holds msg_rst
    assert (!(gold_msg_ready && gold_u_power_msg_rst));
    if (!gold_msg_ready && !gold_u_power_msg_rst) assert (!`O(res_busy) && !`O(eng_start) && !gold_u_power_iso_n);
    if (!gold_u_power_iso_n) assert (!gold_msg_ready);
    if (!spoiled[head_entry] || head_state == 2'd0) assert (`P(engine_accepted) == `O(engine_accepted) + {4'd0, bump});
    if (stained) assert (pending && pending_accept && `O(eng_start));
    if (`O(eng_start)) assert (!`O(engine_ran) && head_state == 2'd2 && `O(eng_cand_count) == head_count
                               && used[head_entry] && !spoiled[head_entry]);
    if (`O(engine_ran)) assert (!`O(eng_start) && !spoiled[head_entry]);
    if (spoiled[0] && entry_state_0 != 2'd0)
      assert (!head_entry && used[0] && !`O(engine_ran) && !`O(eng_start) && (!`O(head_valid) || !`O(head_engine_run)));
    if (spoiled[1] && entry_state_1 != 2'd0)
      assert (head_entry && used[1] && !`O(engine_ran) && !`O(eng_start) && (!`O(head_valid) || !`O(head_engine_run)));
  end

  // REPORT
  // Rows are read with the head frozen, and their engine fields only count with head_engine_run.
  always @* begin
    if (`O(head_valid) && `O(head_engine_run) && `O(head_cand_count) != 5'd0)
      assert (head_state == 2'd2 && `O(head_cand_count) == head_count && !spoiled[head_entry]);
    if (`R(s3_valid)) assert (gold_u_report_beat_q == gate_u_report_beat_q);

    // queue pointers stay on the three slots, where a read is defined
    assert (`R(read_ptr) != 2'd3 && `R(write_ptr) != 2'd3);

    // a core reset can catch a candidate beat, and the mask is cleared in IDLE before any use
    if (`R(state) != 3'd0) assert (gold_u_report_user_mask == gate_u_report_user_mask);
  end
