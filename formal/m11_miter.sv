// Equivalence miter of mad_combiner against mutant 11 behind one correlator, with the lemmas on the round timing.
module m11_miter (
  input wire         clk,
  input wire         rst,
  input wire         start,
  input wire [1:0]   groups_m1,
  input wire [1:0]   roots_m1,
  input wire [31:0]  roots,
  input wire [383:0] re_rd_data,
  input wire [31:0]  prof_rd_low0,
  input wire [31:0]  prof_rd_low1
);

  // One correlator feeds both combiners, since it takes nothing from them
  wire [3:0]  re_rd_en;
  wire [7:0]  re_rd_addr;
  wire        re_release;
  wire        round_done;
  wire [5:0]  round_mask;
  wire [95:0] corr_re;
  wire [95:0] corr_im;
  wire        active;
  wire [7:0]  k;
  wire [7:1]  stage_last;
  wire [7:0]  job_lag0;

  mad_correlator u_correlator (
    .clk (clk), .rst (rst), .scan_en (1'b0), .start (start), .groups_m1 (groups_m1), .roots_m1 (roots_m1),
    .roots (roots), .re_rd_en (re_rd_en), .re_rd_addr (re_rd_addr), .re_rd_data (re_rd_data),
    .re_release (re_release), .round_done (round_done), .round_mask (round_mask), .corr_re (corr_re), .corr_im (corr_im),
    .active (active), .k (k), .stage_last (stage_last), .\job_lag[0] (job_lag0)
  );

  `define COMBINER_PORTS(p) \
    .clk (clk), .rst (rst), .start (start), .groups_m1 (groups_m1), .roots_m1 (roots_m1), .round_done (round_done), \
    .round_mask (round_mask), .corr_re (corr_re), .corr_im (corr_im), .prof_rd_en (p``_rd_en), .prof_wr_en (p``_wr_en), \
    .prof_addr (p``_addr), .prof_wr_data (p``_wr_data), .prof_rd_low0 (prof_rd_low0), .prof_rd_low1 (prof_rd_low1), \
    .done (p``_done), .walking (p``_walking), .walk_part (p``_walk_part), .walk_lane (p``_walk_lane), \
    .walk_last (p``_walk_last), .magnitude (p``_magnitude), .square_low (p``_square_low), .square_high (p``_square_high), \
    .square (p``_square), .stage_valid (p``_stage_valid), .stage_part (p``_stage_part), .square_re (p``_square_re), \
    .power (p``_power), .power_valid (p``_power_valid), .stream (p``_stream), .lag (p``_lag), .root (p``_root), \
    .lag_sum (p``_lag_sum), .lag_done (p``_lag_done), .done_lag (p``_done_lag), .done_root (p``_done_root), \
    .write_power (p``_write_power), .write_root (p``_write_root), .write_step (p``_write_step)

  `define COMBINER_WIRES(p) \
    wire [1:0] p``_rd_en, p``_wr_en; wire [7:0] p``_addr; wire [63:0] p``_wr_data; wire p``_done; \
    wire p``_walking, p``_walk_part; wire [5:0] p``_walk_lane, p``_walk_last; wire [15:0] p``_magnitude; \
    wire [23:0] p``_square_low; wire [22:0] p``_square_high; wire [30:0] p``_square; wire [3:1] p``_stage_valid; \
    wire [3:1] p``_stage_part; wire [30:0] p``_square_re; wire [27:0] p``_power; wire p``_power_valid; \
    wire [3:0] p``_stream; wire [7:0] p``_lag; wire [1:0] p``_root; wire [31:0] p``_lag_sum; wire p``_lag_done; \
    wire [7:0] p``_done_lag; wire [1:0] p``_done_root; wire [31:0] p``_write_power; wire [1:0] p``_write_root; \
    wire [4:1] p``_write_step;

  `COMBINER_WIRES(gold)
  `COMBINER_WIRES(gate)

  mad_combiner gold (`COMBINER_PORTS(gold));
  mad_combiner_m11 gate (`COMBINER_PORTS(gate));

  // EQUIVALENCE AT THE PORTS
  always @* begin
    assert (gold_rd_en == gate_rd_en);
    assert (gold_wr_en == gate_wr_en);
    assert (gold_addr == gate_addr);
    assert (gold_wr_data == gate_wr_data);
    assert (gold_done == gate_done);
  end

  // LEMMAS
  // Every register but walk_last agrees, and walk_last agrees during a walk.
  always @* begin
    assert ({gold_walking, gold_walk_part, gold_walk_lane, gold_magnitude, gold_square_low, gold_square_high, gold_square,
             gold_stage_valid, gold_stage_part, gold_square_re, gold_power, gold_power_valid, gold_stream, gold_lag,
             gold_root, gold_lag_sum, gold_lag_done, gold_done_lag, gold_done_root, gold_write_power, gold_write_root,
             gold_write_step}
         == {gate_walking, gate_walk_part, gate_walk_lane, gate_magnitude, gate_square_low, gate_square_high, gate_square,
             gate_stage_valid, gate_stage_part, gate_square_re, gate_power, gate_power_valid, gate_stream, gate_lag,
             gate_root, gate_lag_sum, gate_lag_done, gate_done_lag, gate_done_root, gate_write_power, gate_write_root,
             gate_write_step});
    assert (!gold_walking || gold_walk_last == gate_walk_last);
  end

  // A round's mask is set with its last issue and the walk ends long
  // before the next one, because lane 0 always has a job.
  wire [5:0] last_lane = round_mask & ~(round_mask >> 1);
  wire [5:0] walk_lowest = gold_walk_last & (~gold_walk_last + 6'd1);
  integer lane;

  always @* begin
    assert (job_lag0 <= 8'd138);
    for (lane = 1; lane <= 7; lane = lane + 1)
      assert (!stage_last[lane] || k <= lane - 1);
    assert (!((|stage_last) || gold_walking) || round_mask[0]);
    if (gold_walking) begin
      assert (gold_walk_last == last_lane);
      assert (gate_walk_last == last_lane);
      assert (gold_walk_lane != 6'd0 && (gold_walk_lane & (gold_walk_lane - 6'd1)) == 6'd0);
      assert (gold_walk_lane <= walk_lowest);
      for (lane = 0; lane < 6; lane = lane + 1)
        assert (!gold_walk_lane[lane] || k <= 7 + 2 * lane + gold_walk_part);
    end
  end

endmodule
