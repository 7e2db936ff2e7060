  // RESIDUAL MACRO 1, ONE ROW FOLLOWED
  // Rows other than the followed one read the same in both copies, which
  // the proof for the followed row covers for every row.
  (* anyconst *) wire [7:0] row;
  (* anyseq *) wire [127:0] other_word;
  (* anyseq *) wire [127:0] gold_idle_word;
  (* anyseq *) wire [127:0] gate_idle_word;
  reg [127:0] gold_row_word = 128'd0;
  reg [127:0] gate_row_word = 128'd0;
  reg [127:0] gold_res1_out = 128'd0;
  reg [127:0] gate_res1_out = 128'd0;

  `define RES1(copy, pin) copy``_u_res1_u_macro_``pin
  always @(posedge clk) begin
    if (`RES1(gold, ce_in) && `RES1(gold, we_in) && `RES1(gold, addr_in) == row)
      gold_row_word <= `RES1(gold, wd_in);
    if (`RES1(gate, ce_in) && `RES1(gate, we_in) && `RES1(gate, addr_in) == row)
      gate_row_word <= `RES1(gate, wd_in);
    gold_res1_out <= !`RES1(gold, ce_in) ? gold_idle_word : `RES1(gold, addr_in) == row ? gold_row_word : other_word;
    gate_res1_out <= !`RES1(gate, ce_in) ? gate_idle_word : `RES1(gate, addr_in) == row ? gate_row_word : other_word;
  end

  assign `RES1(gold, rd_out) = gold_res1_out;
  assign `RES1(gate, rd_out) = gate_res1_out;

  // the extra write of the mutant, and the followed row left stale by it
  wire copy = !rst && !gold_u_loop_busy && res_wr_en && !res_wr_addr[0];
  wire gold_res1_read = !rst && gold_u_engine_issue_valid && gold_u_engine_issue_macro;
  reg stale = 1'b0;

  always @(posedge clk)
    if (`RES1(gold, ce_in) && `RES1(gold, we_in) && `RES1(gold, addr_in) == row)
      stale <= 1'b0;
    else if (copy && res_wr_addr[8:1] == row)
      stale <= 1'b1;

  // Proved of the original block by m100_block
  always @* begin
    assume (!(gold_res1_read && gold_u_engine_issue_row == row && stale));
    assume (!(copy && gold_res1_read));
  end

  always @* begin
    assert (`RES1(gate, ce_in) == (`RES1(gold, ce_in) || copy));
    assert (`RES1(gate, we_in) == (`RES1(gold, we_in) || copy));
    if (`RES1(gold, ce_in) && !copy)
      assert (`RES1(gold, addr_in) == `RES1(gate, addr_in));
    if (`RES1(gold, we_in))
      assert (`RES1(gold, wd_in) == `RES1(gate, wd_in));
    if (!stale)
      assert (gold_row_word == gate_row_word);
    if (gold_u_res1_rd_pending)
      assert (gold_res1_out == gate_res1_out);
  end
