// Checker: an even residual word that the mutant also writes into macro 1 is overwritten there before macro 1 reads its row.
module res1_copy_check #(
  parameter READS  = 2,  // each rule is off (0), assumed (1) or asserted (2)
  parameter FILLS  = 2,
  parameter STARTS = 2,
  parameter RULES  = 2
) (
  input wire       clk,             // VDD_MSG clock
  input wire       rst,
  input wire       busy,
  input wire [1:0] groups_m1,
  input wire       res_wr_en,
  input wire [8:0] res_wr_addr,
  input wire       res1_wr_en,
  input wire [7:0] res_wr_row,
  input wire       res1_rd_en,
  input wire [7:0] eng_res_rd_row,

  input wire       core_clk,
  input wire       core_rst,
  input wire       msg_busy,
  input wire       ev_prach_start,
  input wire [1:0] snap_groups_m1,
  input wire       ev_dmrs_stored,
  input wire       ev_dmrs_done,
  input wire       ev_dmrs_error
);

  (* anyconst *) wire [7:0] row;

  // COPIES IN MACRO 1
  // the write that the mutant adds
  wire copy = !rst && !busy && res_wr_en && !res_wr_addr[0];

  reg stale = 1'b0;
  reg busy_q = 1'b0;

  always @(posedge clk) begin
    if (res1_wr_en && res_wr_row == row)
      stale <= 1'b0;
    else if (copy && res_wr_addr[8:1] == row)
      stale <= 1'b1;
    busy_q <= busy;
  end

  // STORED SECTIONS
  // A residual write lands when the VDD_MSG clock runs, its reset is off and
  // ingress owns the write ports. The last write of a section comes a cycle
  // after its done event. Ingress stops writing a section once VDD_MSG is
  // not ready, so a VDD_MSG reset inside a section also counts as a loss.
  wire lands = res_wr_en && msg_busy && !rst && !busy;

  reg       filling = 1'b0;         // a stored DMRS section is open
  reg       done_q = 1'b0;
  reg       lost = 1'b0;            // a write of the latest stored section is missing
  reg       complete = 1'b0;        // the latest stored section ended, every write landed
  reg [1:0] section_groups = 2'd0;
  reg [1:0] complete_groups = 2'd0;

  always @(posedge core_clk) begin
    if (ev_prach_start)
      section_groups <= snap_groups_m1;

    if (core_rst)
      filling <= 1'b0;
    else if (ev_dmrs_stored && !ev_dmrs_error)
      filling <= 1'b1;
    else if (ev_dmrs_done || ev_dmrs_error)
      filling <= 1'b0;

    done_q <= !core_rst && filling && ev_dmrs_done;
    if (filling && ev_dmrs_done)
      complete_groups <= section_groups;

    if (ev_dmrs_stored) begin
      lost <= 1'b0;
      complete <= 1'b0;
    end else begin
      if ((res_wr_en && !lands) || ((filling || done_q) && rst))
        lost <= 1'b1;
      if (done_q)
        complete <= 1'b1;
    end
  end

  // RULES
  // rows of the groups that the engine walks
  wire [8:0] rows = 9'd48 * ({7'd0, groups_m1} + 9'd1);
  wire [8:0] complete_rows = 9'd48 * ({7'd0, complete_groups} + 9'd1);

  wire read_ok = !res1_rd_en || (busy && {1'b0, eng_res_rd_row} < rows);
  wire fill_ok = (!res_wr_en || filling || done_q)
                 && (!(complete && !lost && stale) || {1'b0, row} >= complete_rows);
  wire start_ok = !(busy && !busy_q) || (complete && !lost && complete_groups == groups_m1);
  wire stale_ok = !(res1_rd_en && eng_res_rd_row == row && stale);
  wire copy_ok = !(copy && res1_rd_en);

  always @* begin
    if (READS == 2) assert (read_ok);
    if (READS == 1) assume (read_ok);
    if (FILLS == 2) assert (fill_ok);
    if (FILLS == 1) assume (fill_ok);
    if (STARTS == 2) assert (start_ok);
    if (STARTS == 1) assume (start_ok);
    if (RULES == 2) begin
      assert (stale_ok);
      assert (copy_ok);
    end
  end

endmodule

// Induction strengthening for the fill rule: an open stored section has
// written every word before the ingress position, in residual order
module fill_lemma (
  input wire       filling,
  input wire       done_q,
  input wire       lost,
  input wire       complete,
  input wire       stale,
  input wire [7:0] row,
  input wire [1:0] section_groups,
  input wire       open,
  input wire [1:0] section,
  input wire       storing,
  input wire [1:0] group,
  input wire [1:0] prb,
  input wire [3:0] tone,
  input wire       symbol,
  input wire [7:0] subcarrier,
  input wire [1:0] occ_groups_m1,
  input wire       res_wr_en,
  input wire [8:0] res_wr_addr
);

  // position of a residual word in the order that ingress writes it
  function automatic [8:0] order(input [8:0] word);
    reg [8:0] rest;
    begin
      rest = word % 9'd96;
      order = (word / 9'd96) * 9'd96 + ((rest % 9'd24) / 9'd12) * 9'd48 + (rest / 9'd24) * 9'd12 + rest % 9'd12;
    end
  endfunction

  wire [8:0] position = {1'b0, group} * 9'd96 + {8'd0, symbol} * 9'd48 + {7'd0, prb} * 9'd12 + {5'd0, tone};
  wire [8:0] odd_word = {row, 1'b1};
  wire [8:0] section_rows = 9'd48 * ({7'd0, section_groups} + 9'd1);
  wire       pending = res_wr_en && res_wr_addr == odd_word;

  always @* begin
    assert (!((filling || done_q) && complete) && !(filling && done_q));
    assert (section_groups == occ_groups_m1);
    assert (tone <= 4'd11);
    if (!open)
      assert (position == 9'd0 && subcarrier == 8'd0);
    if (open && section == 2'd1)
      assert (group <= occ_groups_m1 && (filling || !storing));
    if (filling) begin
      assert (open && section == 2'd1 && (storing || lost));
      if (res_wr_en)
        assert (order(res_wr_addr) + 9'd1 == position);
      if (!lost && stale)
        assert ({1'b0, row} >= section_rows || order(odd_word) >= position || pending);
    end
    if (done_q) begin
      assert (!res_wr_en || order(res_wr_addr) + 9'd1 == section_rows * 9'd2);
      if (!lost && stale)
        assert ({1'b0, row} >= section_rows || pending);
    end
  end

endmodule

// Induction strengthening for the start rule: the engine starts only for the
// occasion that owns the residual memories, after its stored section ended
// with every write landed
module start_lemma (
  input wire       msg_rst,
  input wire       msg_ready,
  input wire       busy,
  input wire [2:0] loop_state,
  input wire       eng_done,
  input wire       eng_start,
  input wire [1:0] eng_groups_m1,
  input wire       head_valid,
  input wire [7:0] next_number,
  input wire [7:0] oldest,
  input wire [2:0] in_flight,
  input wire       res_busy,
  input wire [1:0] res_owner,
  input wire       engine_ran,
  input wire [1:0] dmrs_settle,
  input wire [3:0] stored,
  input wire [3:0] waiting,
  input wire [3:0] failed,
  input wire [3:0] aborted,
  input wire [7:0] ticket_groups,
  input wire [1:0] dmrs_state,
  input wire       prach_open,
  input wire       dmrs_en,
  input wire       filling,
  input wire       done_q,
  input wire       lost,
  input wire       complete,
  input wire [1:0] complete_groups,
  input wire [1:0] section_groups
);

  wire [1:0] recent = next_number[1:0] - 2'd1;
  wire [1:0] head = oldest[1:0];
  wire [1:0] owner_age = res_owner - head;
  wire [1:0] recent_groups = ticket_groups[2 * recent +: 2];
  wire [1:0] owner_groups = ticket_groups[2 * res_owner +: 2];
  wire       owner_ready = res_busy && stored[res_owner] && !waiting[res_owner] && !failed[res_owner]
                           && !aborted[res_owner];

  always @* begin
    assert (msg_ready == !msg_rst || (!res_busy && !eng_start && !busy && !filling));
    assert (!busy || eng_start || msg_rst);
    assert (loop_state <= 3'd6 && busy == (loop_state != 3'd0 && loop_state != 3'd6)
            && eng_done == (loop_state == 3'd6));
    assert (in_flight == 3'd0 || section_groups == recent_groups);
    assert (!engine_ran || !eng_start);
    assert (!done_q || dmrs_settle == 2'd2);
    assert (filling == (dmrs_state == 2'd2 && stored[recent]));
    if (filling)
      assert (dmrs_state == 2'd2 && stored[recent] && waiting[recent]);
    if (filling || done_q)
      assert (lost ? aborted[recent] && !res_busy : res_busy && res_owner == recent && !aborted[recent]);
    if (owner_ready)
      assert ((complete || done_q) && !lost && complete_groups == owner_groups);
    if (eng_start)
      assert (complete);
  end

endmodule

// Engine hand-over of occasion control: a started engine belongs to the head
// occasion, which owns the residual memories and whose DMRS section ended
// without errors
module handover_rule #(
  parameter PROVE = 1
) (
  input wire       eng_start,
  input wire [1:0] eng_groups_m1,
  input wire       head_valid,
  input wire [7:0] next_number,
  input wire [7:0] oldest,
  input wire [2:0] in_flight,
  input wire       res_busy,
  input wire [1:0] res_owner,
  input wire       engine_ran,
  input wire [3:0] stored,
  input wire [3:0] waiting,
  input wire [3:0] failed,
  input wire [3:0] aborted,
  input wire [7:0] ticket_groups,
  input wire [1:0] dmrs_state,
  input wire       prach_open
);

  wire [1:0] recent = next_number[1:0] - 2'd1;
  wire [1:0] head = oldest[1:0];
  wire [1:0] owner_age = res_owner - head;

  wire ok = in_flight == next_number[2:0] - oldest[2:0] && in_flight <= 3'd4
            && (!res_busy || {1'b0, owner_age} < in_flight)
            && (dmrs_state == 2'd0 || (waiting[recent] && in_flight != 3'd0 && !prach_open))
            && (!(prach_open || dmrs_state == 2'd1) || (!stored[recent] && !aborted[recent] && !failed[recent]
                                                         && !(res_busy && res_owner == recent)))
            && (!head_valid || !waiting[head])
            && (!eng_start || (res_busy && res_owner == head && stored[head] && !waiting[head] && !failed[head]
                               && !aborted[head] && !engine_ran && !head_valid
                               && eng_groups_m1 == ticket_groups[2 * head +: 2]));

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// The engine parameters hold while the loop is busy
module groups_hold_rule #(
  parameter PROVE = 1
) (
  input wire       clk,
  input wire       busy,
  input wire [1:0] groups_m1
);

  reg [1:0] groups_q = 2'd0;

  always @(posedge clk)
    groups_q <= groups_m1;

  wire ok = !busy || groups_m1 == groups_q;

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// PARTS
// M100_GROUPS proves the hold rule on occasion control, VDD_MSG power and the
// loop, M100_READS the read rule on the switched domain, M100_FILLS the fill
// rule on ingress, M100_HANDOVER the hand-over rule and M100_STARTS the start
// rule on occasion control and the loop, and without a macro the copy rules
// follow. The last two need the unit rules of m95_block.sv (M95_ASSUMED).
// M100_BARE leaves the start rule out.
`ifdef M100_GROUPS
bind nuthatch_mad groups_hold_rule #(.PROVE (1)) u_groups_hold_rule (.clk (core_clk), .busy (u_msg.busy),
  .groups_m1 (eng_groups_m1));

`else
bind nuthatch_mad groups_hold_rule #(.PROVE (0)) u_groups_hold_rule (.clk (core_clk), .busy (u_msg.busy),
  .groups_m1 (eng_groups_m1));

`ifdef M100_READS
`define M100_ROLES #(.READS (2), .FILLS (0), .STARTS (0), .RULES (0))
`elsif M100_HANDOVER
`define M100_ROLES #(.READS (0), .FILLS (0), .STARTS (0), .RULES (0))
`elsif M100_FILLS
`define M100_ROLES #(.READS (0), .FILLS (2), .STARTS (0), .RULES (0))
`elsif M100_STARTS
`define M100_ROLES #(.READS (0), .FILLS (1), .STARTS (2), .RULES (0))
`elsif M100_BARE
`define M100_ROLES #(.READS (1), .FILLS (1), .STARTS (0), .RULES (2))
`else
`define M100_ROLES #(.READS (1), .FILLS (1), .STARTS (1), .RULES (2))
`endif

bind nuthatch_mad res1_copy_check `M100_ROLES u_res1_copy_check (.clk (msg_clk), .rst (msg_rst),
  .busy (u_msg.busy), .groups_m1 (eng_groups_m1), .res_wr_en (res_wr_en), .res_wr_addr (res_wr_addr),
  .res1_wr_en (u_msg.res1_wr_en), .res_wr_row (u_msg.res_wr_row), .res1_rd_en (u_msg.res1_rd_en),
  .eng_res_rd_row (u_msg.eng_res_rd_row), .core_clk (core_clk), .core_rst (core_rst), .msg_busy (msg_busy),
  .ev_prach_start (ev_prach_start), .snap_groups_m1 (snap_groups_m1), .ev_dmrs_stored (ev_dmrs_stored),
  .ev_dmrs_done (ev_dmrs_done), .ev_dmrs_error (ev_dmrs_error));

`ifdef M100_HANDOVER
bind nuthatch_mad handover_rule #(.PROVE (1)) u_handover_rule (.eng_start (eng_start), .eng_groups_m1 (eng_groups_m1), .head_valid (head_valid),
  .next_number (u_occasion.next_number), .oldest (u_occasion.oldest), .in_flight (u_occasion.in_flight),
  .res_busy (u_occasion.res_busy), .res_owner (u_occasion.res_owner), .engine_ran (u_occasion.engine_ran),
  .stored (u_occasion.ticket_dmrs_stored), .waiting (u_occasion.ticket_dmrs_wait), .failed (u_occasion.ticket_dmrs_error),
  .aborted (u_occasion.ticket_aborted), .ticket_groups ({u_occasion.ticket_groups_m1[3], u_occasion.ticket_groups_m1[2],
  u_occasion.ticket_groups_m1[1], u_occasion.ticket_groups_m1[0]}), .dmrs_state (u_section_event_rule.dmrs_state),
  .prach_open (u_section_event_rule.prach_open));
`endif

`ifdef M100_STARTS
bind nuthatch_mad handover_rule #(.PROVE (0)) u_handover_rule (.eng_start (eng_start), .eng_groups_m1 (eng_groups_m1), .head_valid (head_valid),
  .next_number (u_occasion.next_number), .oldest (u_occasion.oldest), .in_flight (u_occasion.in_flight),
  .res_busy (u_occasion.res_busy), .res_owner (u_occasion.res_owner), .engine_ran (u_occasion.engine_ran),
  .stored (u_occasion.ticket_dmrs_stored), .waiting (u_occasion.ticket_dmrs_wait), .failed (u_occasion.ticket_dmrs_error),
  .aborted (u_occasion.ticket_aborted), .ticket_groups ({u_occasion.ticket_groups_m1[3], u_occasion.ticket_groups_m1[2],
  u_occasion.ticket_groups_m1[1], u_occasion.ticket_groups_m1[0]}), .dmrs_state (u_section_event_rule.dmrs_state),
  .prach_open (u_section_event_rule.prach_open));

bind nuthatch_mad start_lemma u_start_lemma (.msg_rst (msg_rst), .msg_ready (msg_ready), .busy (u_msg.busy),
  .loop_state (u_msg.u_loop.state), .eng_done (u_msg.u_loop.eng_done), .eng_start (eng_start),
  .eng_groups_m1 (eng_groups_m1), .head_valid (head_valid), .next_number (u_occasion.next_number),
  .oldest (u_occasion.oldest), .in_flight (u_occasion.in_flight), .res_busy (u_occasion.res_busy),
  .res_owner (u_occasion.res_owner), .engine_ran (u_occasion.engine_ran), .dmrs_settle (u_occasion.dmrs_settle),
  .stored (u_occasion.ticket_dmrs_stored), .waiting (u_occasion.ticket_dmrs_wait), .failed (u_occasion.ticket_dmrs_error),
  .aborted (u_occasion.ticket_aborted), .ticket_groups ({u_occasion.ticket_groups_m1[3], u_occasion.ticket_groups_m1[2],
  u_occasion.ticket_groups_m1[1], u_occasion.ticket_groups_m1[0]}), .dmrs_state (u_section_event_rule.dmrs_state),
  .prach_open (u_section_event_rule.prach_open), .dmrs_en (u_section_event_rule.dmrs_en),
  .filling (u_res1_copy_check.filling), .done_q (u_res1_copy_check.done_q), .lost (u_res1_copy_check.lost),
  .complete (u_res1_copy_check.complete), .complete_groups (u_res1_copy_check.complete_groups),
  .section_groups (u_res1_copy_check.section_groups));
`endif

`ifdef M100_FILLS
bind nuthatch_mad fill_lemma u_fill_lemma (.filling (u_res1_copy_check.filling), .done_q (u_res1_copy_check.done_q),
  .lost (u_res1_copy_check.lost), .complete (u_res1_copy_check.complete), .stale (u_res1_copy_check.stale), .row (u_res1_copy_check.row),
  .section_groups (u_res1_copy_check.section_groups), .open (u_ingress.open), .section (u_ingress.section),
  .storing (u_ingress.storing), .group (u_ingress.group), .prb (u_ingress.prb), .tone (u_ingress.tone),
  .symbol (u_ingress.symbol), .subcarrier (u_ingress.subcarrier), .occ_groups_m1 (u_ingress.occ_groups_m1), .res_wr_en (res_wr_en),
  .res_wr_addr (res_wr_addr));
`endif
`endif
