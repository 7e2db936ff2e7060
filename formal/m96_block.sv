// Checkers: the engine runs once per detection, for a head that owns the residual and is not reported yet, and candidate rows are loaded before the engine or the report uses them.

// The engine starts only for a head that owns the residual and has no
// report yet, once per detection of its entry, with the loop idle, and the
// detector never writes the entry of a running engine
module m96_run_rule #(
  parameter PROVE = 1
) (
  input wire       clk,
  input wire       det_start,
  input wire       alloc_entry,
  input wire       head_entry,
  input wire       fill_entry,
  input wire       cand_wr_en,
  input wire       eng_start,
  input wire       engine_launch,
  input wire       res_busy,
  input wire [1:0] res_owner,
  input wire [1:0] head,
  input wire       head_valid,
  input wire       loop_busy
);

  reg [1:0] used = 2'd0;  // entries the engine has run on since they were last allocated

  wire [1:0] launched = {engine_launch && head_entry, engine_launch && !head_entry};

  always @(posedge clk)
    if (det_start)
      used <= (used | launched) & (alloc_entry ? 2'b01 : 2'b10);
    else
      used <= used | launched;

  wire ok = (!eng_start || (res_busy && res_owner == head && !head_valid))
            && (!engine_launch || (!used[head_entry] && !head_valid && !loop_busy))
            && (!(cand_wr_en && eng_start) || fill_entry != head_entry);

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// A finished detection has loaded every candidate row it reports, at most 16
module m96_row_rule #(
  parameter PROVE = 1
) (
  input wire        clk,
  input wire        det_start,
  input wire        det_done,
  input wire        alloc_entry,
  input wire        fill_entry,
  input wire [31:0] row_load,
  input wire [1:0]  entry_state_0,
  input wire [1:0]  entry_state_1,
  input wire [4:0]  entry_count_0,
  input wire [4:0]  entry_count_1
);

  reg [31:0] loaded = 32'd0;  // rows written since their entry was last allocated

  always @(posedge clk)
    if (det_start)
      loaded <= (loaded | row_load) & (alloc_entry ? 32'h0000ffff : 32'hffff0000);
    else
      loaded <= loaded | row_load;

  wire [1:0]  alloc_state = alloc_entry ? entry_state_1 : entry_state_0;
  wire [1:0]  fill_state = fill_entry ? entry_state_1 : entry_state_0;
  wire [15:0] need_0 = 16'hffff >> (5'd16 - entry_count_0);
  wire [15:0] need_1 = 16'hffff >> (5'd16 - entry_count_1);

  wire ok = (entry_state_0 != 2'd2 || (entry_count_0 <= 5'd16 && (need_0 & ~loaded[15:0]) == 16'd0))
            && (entry_state_1 != 2'd2 || (entry_count_1 <= 5'd16 && (need_1 & ~loaded[31:16]) == 16'd0))
            && (!det_start || alloc_state == 2'd0)
            && (!det_done || fill_state == 2'd1);

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// The detector writes its candidates in order from row 0, only while its
// detection is open, and reports their number
module m96_write_rule #(
  parameter PROVE = 1
) (
  input wire       clk,
  input wire       rst,
  input wire       det_start,
  input wire       det_done,
  input wire       cand_wr_en,
  input wire [3:0] cand_wr_index,
  input wire [4:0] det_cand_count
);

  reg       open = 1'b0;
  reg [4:0] written = 5'd0;

  always @(posedge clk) begin
    if (rst || det_done)
      open <= 1'b0;
    else if (det_start)
      open <= 1'b1;
    if (det_start)
      written <= 5'd0;
    else if (cand_wr_en)
      written <= written + 5'd1;
  end

  wire ok = (!cand_wr_en || (open && !det_start && cand_wr_index == written[3:0] && written < 5'd16))
            && (!det_done || det_cand_count == written + {4'd0, cand_wr_en});

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// Induction strengthening for the write rule: a detection is open exactly
// while the front end waits for the detector, whose count runs one ahead of
// the rows written while a write is under way
module m96_write_lemma (
  input wire       open,
  input wire [4:0] written,
  input wire [1:0] frontend_state,
  input wire [2:0] detector_state,
  input wire       detector_done,
  input wire [4:0] detector_count,
  input wire       cand_wr_en,
  input wire [3:0] cand_wr_index
);

  always @* begin
    assert (open == (frontend_state == 2'd3) && open == (detector_state != 3'd0 || detector_done));
    if (open) assert (detector_count == written + {4'd0, cand_wr_en} && detector_count <= 5'd16);
    if (cand_wr_en) assert (open && cand_wr_index == written[3:0]);
  end

endmodule

// The report reads a candidate row only for a valid head, below its count
module m96_read_rule #(
  parameter PROVE = 1
) (
  input wire       s2_valid,
  input wire [1:0] s2_kind,
  input wire [3:0] cand_rd_index,
  input wire       head_valid,
  input wire [4:0] head_cand_count
);

  wire ok = !(s2_valid && s2_kind == 2'd1) || (head_valid && {1'b0, cand_rd_index} < head_cand_count);

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// PARTS
// M96_WRITES proves the write rule on the front end, M96_READS the read
// rule on the report, and without a macro the run and row rules follow on
// occasion control and the loop. The rules of the mutant 95 parts are
// assumed there through M95_ASSUMED.
`ifdef M96_WRITES
bind nuthatch_mad m96_write_rule #(.PROVE (1)) u_m96_write_rule (.clk (core_clk), .rst (core_rst),
  .det_start (det_start), .det_done (det_done), .cand_wr_en (cand_wr_en), .cand_wr_index (cand_wr_index),
  .det_cand_count (det_cand_count));

bind nuthatch_mad m96_write_lemma u_m96_write_lemma (.open (u_m96_write_rule.open),
  .written (u_m96_write_rule.written), .frontend_state (u_frontend.state),
  .detector_state (u_frontend.u_detector.state), .detector_done (u_frontend.u_detector.done),
  .detector_count (u_frontend.u_detector.cand_count), .cand_wr_en (cand_wr_en), .cand_wr_index (cand_wr_index));

`elsif M96_READS
bind nuthatch_mad m96_read_rule #(.PROVE (1)) u_m96_read_rule (.s2_valid (u_report.s2_valid),
  .s2_kind (u_report.s2_kind), .cand_rd_index (u_report.cand_rd_index), .head_valid (head_valid),
  .head_cand_count (head_cand_count));

`else
bind nuthatch_mad m96_write_rule #(.PROVE (0)) u_m96_write_rule (.clk (core_clk), .rst (core_rst),
  .det_start (det_start), .det_done (det_done), .cand_wr_en (cand_wr_en), .cand_wr_index (cand_wr_index),
  .det_cand_count (det_cand_count));

bind nuthatch_mad m96_run_rule #(.PROVE (1)) u_m96_run_rule (.clk (core_clk), .det_start (det_start),
  .alloc_entry (u_occasion.alloc_entry), .head_entry (u_occasion.head_entry), .fill_entry (u_occasion.fill_entry),
  .cand_wr_en (cand_wr_en), .eng_start (eng_start), .engine_launch (u_occasion.engine_launch),
  .res_busy (u_occasion.res_busy), .res_owner (u_occasion.res_owner), .head (u_occasion.head),
  .head_valid (head_valid), .loop_busy (u_msg.u_loop.busy));

bind nuthatch_mad m96_row_rule #(.PROVE (1)) u_m96_row_rule (.clk (core_clk), .det_start (det_start),
  .det_done (det_done), .alloc_entry (u_occasion.alloc_entry), .fill_entry (u_occasion.fill_entry),
  .row_load (u_occasion.row_load), .entry_state_0 (u_occasion.entry_state[0]),
  .entry_state_1 (u_occasion.entry_state[1]), .entry_count_0 (u_occasion.entry_count[0]),
  .entry_count_1 (u_occasion.entry_count[1]));
`endif
