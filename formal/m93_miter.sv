// Equivalence miter of mad_detector against mutant 93, with the lemmas that make it inductive.
module m93_miter (
  input wire        clk,
  input wire        rst,
  input wire        start,
  input wire [1:0]  roots_m1,
  input wire [7:0]  ncs,
  input wire [7:0]  det_thr,
  input wire [7:0]  zstep,
  input wire [63:0] prof_rd_data0,
  input wire [63:0] prof_rd_data1
);

  // PORTS AND EXPOSED REGISTERS OF BOTH COPIES
  wire [1:0]  gold_rd_en, gate_rd_en;
  wire [7:0]  gold_rd_addr, gate_rd_addr;
  wire        gold_wr_en, gate_wr_en;
  wire [3:0]  gold_wr_index, gate_wr_index;
  wire [57:0] gold_wr_data, gate_wr_data;
  wire        gold_done, gate_done;
  wire [4:0]  gold_count, gate_count;
  wire [7:0]  gold_overflow, gate_overflow;
  wire [2:0]  gold_state, gate_state;
  wire [1:0]  gold_root, gate_root;
  wire [7:0]  gold_lag, gate_lag;
  wire [2:0]  gold_thr_bit, gate_thr_bit;
  wire [3:1]  gold_read_valid, gate_read_valid;
  wire        gold_zone_end, gate_zone_end;
  wire [31:0] gold_power, gate_power;
  wire [39:0] gold_noise, gate_noise;
  wire [40:0] gold_product, gate_product;
  wire [7:0]  gold_zone_pos, gate_zone_pos;
  wire [7:0]  gold_zone_last, gate_zone_last;
  wire [31:0] gold_peak, gate_peak;
  wire [7:0]  gold_peak_pos, gate_peak_pos;
  wire [7:0]  gold_zone, gate_zone;
  wire [7:0]  gold_zone_phase, gate_zone_phase;

  mad_detector gold (
    .clk (clk), .rst (rst), .start (start), .roots_m1 (roots_m1), .ncs (ncs), .det_thr (det_thr), .zstep (zstep),
    .prof_rd_en (gold_rd_en), .prof_rd_addr (gold_rd_addr), .prof_rd_data0 (prof_rd_data0), .prof_rd_data1 (prof_rd_data1),
    .cand_wr_en (gold_wr_en), .cand_wr_index (gold_wr_index), .cand_wr_data (gold_wr_data), .done (gold_done),
    .cand_count (gold_count), .overflow (gold_overflow),
    .state (gold_state), .root (gold_root), .lag (gold_lag), .thr_bit (gold_thr_bit), .read_valid (gold_read_valid),
    .zone_end (gold_zone_end), .power (gold_power), .noise (gold_noise), .product (gold_product),
    .zone_pos (gold_zone_pos), .zone_last (gold_zone_last), .peak (gold_peak), .peak_pos (gold_peak_pos),
    .zone (gold_zone), .zone_phase (gold_zone_phase)
  );

  mad_detector_m93 gate (
    .clk (clk), .rst (rst), .start (start), .roots_m1 (roots_m1), .ncs (ncs), .det_thr (det_thr), .zstep (zstep),
    .prof_rd_en (gate_rd_en), .prof_rd_addr (gate_rd_addr), .prof_rd_data0 (prof_rd_data0), .prof_rd_data1 (prof_rd_data1),
    .cand_wr_en (gate_wr_en), .cand_wr_index (gate_wr_index), .cand_wr_data (gate_wr_data), .done (gate_done),
    .cand_count (gate_count), .overflow (gate_overflow),
    .state (gate_state), .root (gate_root), .lag (gate_lag), .thr_bit (gate_thr_bit), .read_valid (gate_read_valid),
    .zone_end (gate_zone_end), .power (gate_power), .noise (gate_noise), .product (gate_product),
    .zone_pos (gate_zone_pos), .zone_last (gate_zone_last), .peak (gate_peak), .peak_pos (gate_peak_pos),
    .zone (gate_zone), .zone_phase (gate_zone_phase)
  );

  // EQUIVALENCE AT THE PORTS
  always @* begin
    assert (gold_rd_en == gate_rd_en);
    assert (gold_rd_addr == gate_rd_addr);
    assert (gold_wr_en == gate_wr_en);
    assert (gold_wr_index == gate_wr_index);
    assert (gold_wr_data == gate_wr_data);
    assert (gold_done == gate_done);
    assert (gold_count == gate_count);
    assert (gold_overflow == gate_overflow);
  end

  // LEMMAS
  // Every register but peak agrees. Peak agrees wherever it is read: inside
  // a zone after its first read, and in the cycle that judges the zone.
  wire peak_pass = (gold_state == 3'd4) | (gold_state == 3'd5);
  wire peak_read = (gold_read_valid[3] & peak_pass & (gold_zone_pos != 8'd0)) | gold_zone_end;

  always @* begin
    assert ({gold_state, gold_root, gold_lag, gold_thr_bit, gold_read_valid, gold_zone_end, gold_power, gold_noise,
             gold_product, gold_zone_pos, gold_zone_last, gold_peak_pos, gold_zone, gold_zone_phase}
         == {gate_state, gate_root, gate_lag, gate_thr_bit, gate_read_valid, gate_zone_end, gate_power, gate_noise,
             gate_product, gate_zone_pos, gate_zone_last, gate_peak_pos, gate_zone, gate_zone_phase});
    assert (!peak_read || gold_peak == gate_peak);
    // outside its first three cycles a peak pass reads every cycle until the drain
    assert (!(peak_pass && !gold_read_valid[3] && gold_zone_pos != 8'd0) || (gold_state == 3'd5 && gold_read_valid == 3'd0));
  end

endmodule
