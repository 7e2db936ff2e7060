  // PARTIAL RESULTS
  // The mutant reports every PRB run of a candidate. A partial result is
  // followed by the final result of the same candidate and pass before any
  // other result and before eng_done, and an accepted partial result means
  // an accepted final result. m96_rows takes exactly these facts.
  `define G(x) gold_u_engine_u_scale_``x
  `define M(x) gate_u_engine_u_scale_``x
  `define E(x) gold_u_engine_``x
  `define L(x) gold_u_loop_``x

  localparam [2:0] ESTIMATE = 3'd2, ESTIMATE_END = 3'd3, CANCEL = 3'd4, CANCEL_END = 3'd5, FINISHED = 3'd6;

  // Engine parameters change only while the loop is idle, proved of the original block by m96_control
  wire [191:0] parameters = {eng_groups_m1, eng_passes_m1, eng_act_thr, eng_seed, eng_cand_count, eng_cand_phase};
  reg  [191:0] last_parameters = 192'd0;

  always @(posedge clk)
    last_parameters <= parameters;

  always @* if (gold_u_loop_busy) assume (parameters == last_parameters);

  // the pending partial result, seen at the ports
  reg       pending = 1'b0;
  reg [3:0] pending_index = 4'd0;
  reg [2:0] pending_pass = 3'd0;
  reg       pending_accept = 1'b0;

  always @(posedge clk)
    if (rst || gold_res_valid) begin
      pending <= 1'b0;
      pending_accept <= 1'b0;
    end else if (gate_res_valid) begin
      pending <= 1'b1;
      pending_index <= gate_res_index;
      pending_pass <= gate_res_pass;
      pending_accept <= gate_res_accept || pending_accept;
    end

  always @* begin
    if (gold_res_valid)
      assert (gate_res_valid && gate_res_index == gold_res_index && gate_res_accept == gold_res_accept
              && gate_res_pass == gold_res_pass && gate_res_energy == gold_res_energy);
    if (gate_res_valid && pending)
      assert (gate_res_index == pending_index && gate_res_pass == pending_pass);
    if (gold_res_valid && pending_accept)
      assert (gold_res_accept);
    if (gate_res_valid && eng_cand_count <= 5'd16)
      assert ({1'b0, gate_res_index} < eng_cand_count);
    if (pending || gate_res_valid)
      assert (!gold_eng_done);
    assert (!pending_accept || pending);
  end

  // AGE OF THE LAST ESTIMATION RUN
  // Cycles since the last word of a PRB run was issued for estimation. In
  // estimation a word goes out every other cycle, so every stage of the
  // result of that run sits at a known age.
  wire prefetch_busy = `E(prefetch_active) || `E(land1_valid) || `E(land2_valid);
  wire fire = `E(run) && !`E(issue_valid) && !`E(write_clash) && !(`E(cancel) && `E(at_first) && prefetch_busy);
  wire last_fire = fire && `E(pos) == 5'd23 && !`E(cancel);
  reg  [6:0] age = 7'd0;
  reg        estimation_tags = 1'b0;  // tags last set by an estimation run

  always @(posedge clk)
    if (rst)
      age <= 7'd0;
    else if (last_fire)
      age <= 7'd1;
    else if (age != 7'd0 && age != 7'd127)
      age <= age + 7'd1;

  always @(posedge clk)
    if (rst)
      estimation_tags <= 1'b0;
    else if (fire && `E(pos) == 5'd23)
      estimation_tags <= !`E(cancel);

  wire [3:1] square_valid = `G(square_valid);
  wire [2:0] square_part_1 = `G(square_part_1_);
  wire [2:0] square_part_2 = `G(square_part_2_);
  wire [2:0] square_part_3 = `G(square_part_3_);
  wire       tag_last = `E(tag_last);
  wire       tag_first = `E(tag_group) == 2'd0 && `E(tag_prb) == 2'd0;

  always @* begin
    // last word of the run, through issue and the slots
    assert ((`E(issue_valid) && `E(issue_last) && !`E(cancel)) == (age == 7'd1));
    assert ((`E(ref_valid) && `E(ref_last) && !`E(cancel)) == (age == 7'd2));
    assert ((`E(held_valid) && `E(held_last) && !`E(cancel)) == (age == 7'd3));
    assert ((`E(load0) && `E(held_last) && !`E(cancel)) == (age == 7'd3));
    assert ((`E(load1) && `E(held_last) && !`E(cancel)) == (age == 7'd4));
    assert ((`E(slot1_valid) && `E(slot1_last) && !`E(cancel)) == (age == 7'd4 || age == 7'd5));
    assert ((`E(slot2_valid) && `E(slot2_last) && !`E(cancel)) == (age == 7'd5 || age == 7'd6));
    assert ((`E(slot3_valid) && `E(slot3_last) && !`E(cancel)) == (age == 7'd6 || age == 7'd7));
    if (`E(slot1_valid) && `E(slot1_last) && !`E(cancel)) assert (`E(slot1_pair) == (age == 7'd5));
    if (`E(slot2_valid) && `E(slot2_last) && !`E(cancel)) assert (`E(slot2_pair) == (age == 7'd6));
    if (`E(slot3_valid) && `E(slot3_last) && !`E(cancel)) assert (`E(slot3_pair) == (age == 7'd7));
    assert (`E(final_valid) == (age == 7'd7 || age == 7'd8));
    if (`E(final_valid)) assert (`E(final_pair) == (age == 7'd8));

    // one word in flight per stage pair in estimation
    if (!`E(cancel)) assert (!(`E(issue_valid) && `E(ref_valid)) && !(`E(ref_valid) && `E(held_valid)) && !`E(write_clash));
    assert (`E(load_any) == (`E(load0) || `E(load1)));

    // the eight parts of the scaler
    assert (`G(walk_valid) == (age >= 7'd9 && age <= 7'd16));
    if (`G(walk_valid)) assert (`G(walk_part) == 3'(age - 7'd9));
    if (!`G(walk_valid)) assert (`G(walk_part) == 3'd0);
    assert (`G(value_valid) == (age >= 7'd10 && age <= 7'd17));
    if (`G(value_valid)) assert (`G(value_part) == 3'(age - 7'd10));
    assert (`G(product_valid) == (age >= 7'd11 && age <= 7'd18));
    if (`G(product_valid)) assert (`G(product_part) == 3'(age - 7'd11));
    assert (`G(shifted_valid) == (age >= 7'd12 && age <= 7'd19));
    if (`G(shifted_valid)) assert (`G(shifted_part) == 3'(age - 7'd12));
    assert (`G(estimate_valid) == (age >= 7'd13 && age <= 7'd20));
    if (`G(estimate_valid)) assert (`G(estimate_part) == 3'(age - 7'd13));
    assert (square_valid[1] == (age >= 7'd14 && age <= 7'd21));
    if (square_valid[1]) assert (square_part_1 == 3'(age - 7'd14));
    assert (square_valid[2] == (age >= 7'd15 && age <= 7'd22));
    if (square_valid[2]) assert (square_part_2 == 3'(age - 7'd15));
    assert (square_valid[3] == (age >= 7'd16 && age <= 7'd23));
    if (square_valid[3]) assert (square_part_3 == 3'(age - 7'd16));
    assert (`G(power_valid) == (age == 7'd18 || age == 7'd20 || age == 7'd22 || age == 7'd24));
    if (`G(power_valid)) assert (`M(power_final) == (age == 7'd24) && `G(power_final) == (age == 7'd24 && tag_last));

    // the result of each run, and of the last run in the original
    assert (`M(energy_late) == (age == 7'd25) && `G(energy_late) == (age == 7'd25 && tag_last));
    assert (`M(energy_last) == (age == 7'd26) && `G(energy_last) == (age == 7'd26 && tag_last));
    assert (`M(done_valid) == (age == 7'd27) && `G(done_valid) == (age == 7'd27 && tag_last));
    assert (gate_u_loop_res_valid == (age == 7'd28) && `L(res_valid) == (age == 7'd28 && tag_last));
    if (age == 7'd27) assert (`M(done_index) == `E(tag_cand));
    if (age == 7'd27 && tag_last) assert (`G(done_index) == `E(tag_cand) && `G(done_accept) == `M(done_accept));
    if (age == 7'd28) assert (gate_u_loop_res_index == `E(tag_cand) && gate_u_loop_res_pass == `L(pass)
                              && gate_u_loop_res_accept == `M(done_accept) && gate_u_loop_res_energy == `M(energy));
    if (age >= 7'd26 && age <= 7'd28 && tag_last) assert (`G(energy) == `M(energy));

    // estimation and cancellation never overlap
    if (`E(cancel) && (`E(run) || `E(issue_valid) || `E(ref_valid) || `E(held_valid) || `E(late_valid) || `E(load0)
                       || `E(load1) || `E(load_any) || `E(slot1_valid) || `E(slot2_valid) || `E(slot3_valid)
                       || `E(write_valid) || prefetch_busy || `E(copy_now)))
      assert (`L(state) == CANCEL || `L(state) == CANCEL_END);
    if (`E(cancel)) assert (age == 7'd0 || age >= 7'd29);
    if (age != 7'd0 && age <= 7'd28) assert (`L(state) == ESTIMATE || `L(state) == ESTIMATE_END);
  end

  // RUNS OF ONE CANDIDATE
  wire [3:0] run_number = {`E(group), `E(prb)};
  wire [3:0] tag_number = {`E(tag_group), `E(tag_prb)};

  always @* begin
    if (`E(run)) assert (`E(pos) <= 5'd23 && `L(busy) && `E(group) <= eng_groups_m1
                         && `E(cancel) == (`L(state) == CANCEL || `L(state) == CANCEL_END)
                         && `L(state) >= ESTIMATE && `L(state) <= CANCEL_END);
    if (`E(run) && !tag_last && age != 7'd0 && age <= 7'd47) assert (run_number == tag_number + 4'd1);
    if (`E(run) && !`E(cancel) && run_number != 4'd0) assert (estimation_tags);
    if (age != 7'd0 && age <= 7'd47) assert (estimation_tags);
    if (age == 7'd0) assert (!estimation_tags);
    if (`E(run) && run_number != 4'd0) assert (tag_number == run_number - 4'd1 && !tag_last && `E(tag_cand) == `E(cand));
    if (!tag_last && age != 7'd0 && age <= 7'd47) assert (`E(run) && !`E(cancel) && `E(cand) == `E(tag_cand));
    if (`E(run) && !`E(cancel) && age != 7'd0) begin
      if (`E(issue_valid))
        assert ({`E(pos), 1'b1} <= {1'b0, age});
      else
        assert ({`E(pos), 1'b0} + 7'd2 <= {1'b0, age});
    end
    if (!tag_last && age != 7'd0 && age <= 7'd48)
      assert (`E(run) && `E(pos) == 5'((age - 7'd1) >> 1) && `E(issue_valid) == age[0]
              && `E(tag_group) <= eng_groups_m1 && tag_number != 4'd15);
    if (`E(run) && `E(cancel) && age != 7'd0) begin
      if (`E(issue_valid))
        assert ({`E(pos), 1'b0} + 7'd29 <= {1'b0, age});
      else
        assert ({`E(pos), 1'b0} + 7'd30 <= {1'b0, age});
    end
  end

  // ENERGY
  // Below 64 powers of 26 bits the carry-save sum never wraps, so it only
  // grows over the runs of a candidate.
  wire [32:0] sum = {1'b0, `G(energy_save)} + {1'b0, `G(energy_carry)};
  wire [32:0] base = {1'b0, `G(base_save)} + {1'b0, `G(base_carry)};
  wire [2:0]  counted = 3'(age >= 7'd19) + 3'(age >= 7'd21) + 3'(age >= 7'd23) + 3'(age >= 7'd25);
  wire [6:0]  powers = {1'b0, tag_number, 2'd0} + {4'd0, counted};
  wire [32:0] bound = 33'(powers) * 33'h3ffffff;

  always @* begin
    if (estimation_tags && age != 7'd0 && (!tag_first || age >= 7'd19)) assert (sum <= bound);
    if (`G(power_valid)) assert (base == ((age == 7'd18 && tag_first) ? 33'd0 : sum));
    if (age >= 7'd26 && age <= 7'd28) assert ({1'b0, `M(energy)} == sum);
    if (age == 7'd27) assert (`M(done_accept) == (`M(energy) > eng_act_thr));
  end

  // LOOP
  wire [15:0] pending_bit = (pending && pending_accept) ? 17'd1 << pending_index : 17'd0;
  wire [15:0] partial_bit = (age == 7'd28 && !tag_last && gate_u_loop_res_accept) ? 17'd1 << gate_u_loop_res_index
                                                                                   : 17'd0;

  always @* begin
    assert (gate_u_loop_fresh == (`L(fresh) | pending_bit | partial_bit));
    if (pending) begin
      assert (`E(tag_cand) == pending_index && pending_pass == `L(pass) && age != 7'd0 && !`E(cancel));
      if (age >= 7'd29) assert (!tag_last && age <= 7'd48);
      if (tag_first) assert (age >= 7'd29);
      if (pending_accept) assert (sum > {1'b0, eng_act_thr});
    end
    if (`L(eng_done)) assert (`L(state) == FINISHED);
    assert (`L(busy) == (`L(state) != 3'd0 && `L(state) != FINISHED));
    if (`L(state) == ESTIMATE || `L(state) == CANCEL) assert (`L(walk) <= eng_cand_count);
    if (`L(cmd_valid)) assert ((`L(state) == ESTIMATE || `L(state) == CANCEL) && `L(cmd_cancel) == (`L(state) == CANCEL)
                               && `L(cmd_index) == `L(walk[3:0])
                               && `L(walk) < eng_cand_count);
    if (`E(run) || age != 7'd0 && age <= 7'd28) assert ({1'b0, `E(cand)} < eng_cand_count || eng_cand_count > 5'd16);
    if (age != 7'd0 && age <= 7'd28) assert ({1'b0, `E(tag_cand)} < eng_cand_count || eng_cand_count > 5'd16);
  end
