// Checkers: estimate words reach the egress only from reads that a live VDD_MSG domain served while its loop was idle.
module report_read_check (
  input wire est_rd_en,
  input wire busy
);

  always @* assert (!(est_rd_en && busy));

endmodule

module report_use_check #(
  parameter PROVE = 1
) (
  input wire       clk,
  input wire       est_rd_en,
  input wire       head_engine_live,
  input wire       stage3_write,
  input wire [1:0] s3_kind
);

  reg [1:0] served = 2'd0;  // a read with the domain live, one and two cycles ago

  always @(posedge clk)
    served <= {served[0], est_rd_en && head_engine_live};

  wire ok = !(stage3_write && s3_kind == 2'd2) || served[1];

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

module live_check #(
  parameter PROVE = 1
) (
  input wire head_engine_live,
  input wire msg_rst
);

  always @* if (PROVE) assert (!(head_engine_live && msg_rst)); else assume (!(head_engine_live && msg_rst));

endmodule

// The VDD_MSG clock runs in the two cycles from a report read to the use of
// its word, so the word is the one that the switched domain returned two of
// its own cycles after the read.
module report_clock_check (
  input wire       clk,
  input wire       msg_clock_on,
  input wire       stage3_write,
  input wire [1:0] s3_kind
);

  reg [1:0] on = 2'd0;  // the VDD_MSG clock ran one and two cycles ago

  always @(posedge clk)
    on <= {on[0], msg_clock_on};

  always @* assert (!(stage3_write && s3_kind == 2'd2) || on == 2'b11);

endmodule

// UNIT RULES
// Each rule is asserted in the part that proves it and assumed only in other
// parts.
module head_hold_rule #(
  parameter PROVE = 1
) (
  input wire        clk,
  input wire        rst,
  input wire        head_valid,
  input wire        report_done,
  input wire        head_engine_run,
  input wire [4:0]  head_accepted,
  input wire [35:0] head_fields
);

  reg        held = 1'b0;  // the head was valid a cycle ago
  reg        kept = 1'b0;  // and its report had not ended
  reg [35:0] fields_q;

  always @(posedge clk) begin
    held <= head_valid;
    kept <= head_valid && !report_done && !rst;
    fields_q <= head_fields;
  end

  wire ok = (!held || head_fields == fields_q) && (!kept || head_valid) && (head_accepted == 5'd0 || head_engine_run);

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// Section events of ingress, as occasion control expects them. The state
// follows the events alone, so the rule also constrains a cut ingress.
module section_event_rule #(
  parameter PROVE = 1
) (
  input wire clk,
  input wire rst,
  input wire snap_dmrs_en,
  input wire re_free,
  input wire res_free,
  input wire msg_ready,
  input wire ev_prach_start,
  input wire ev_prach_done,
  input wire ev_prach_error,
  input wire ev_dmrs_stored,
  input wire ev_dmrs_dropped,
  input wire ev_dmrs_done,
  input wire ev_dmrs_error
);

  localparam [1:0] DMRS_NONE     = 2'd0;
  localparam [1:0] DMRS_EXPECTED = 2'd1;
  localparam [1:0] DMRS_OPEN     = 2'd2;

  reg       prach_open = 1'b0;   // a PRACH section without errors so far
  reg       dmrs_en = 1'b0;
  reg [1:0] dmrs_state = DMRS_NONE;
  reg       re_free_q = 1'b0;
  reg       start_q = 1'b0;      // ingress holds off a beat after tlast, so two starts never follow on

  wire dmrs_first = ev_dmrs_stored || ev_dmrs_dropped;

  always @(posedge clk) begin
    re_free_q <= re_free;
    start_q <= ev_prach_start;
    if (rst) begin
      prach_open <= 1'b0;
      dmrs_en <= 1'b0;
      dmrs_state <= DMRS_NONE;
    end else begin
      if (ev_prach_start) begin
        prach_open <= !ev_prach_error;
        dmrs_en <= snap_dmrs_en;
      end else if (ev_prach_done || ev_prach_error) begin
        prach_open <= 1'b0;
      end

      if (ev_prach_start)
        dmrs_state <= DMRS_NONE;
      else if (ev_prach_done)
        dmrs_state <= dmrs_en ? DMRS_EXPECTED : DMRS_NONE;
      else if (ev_dmrs_error || ev_dmrs_done)
        dmrs_state <= DMRS_NONE;
      else if (dmrs_first)
        dmrs_state <= DMRS_OPEN;
    end
  end

  wire ok = !(ev_prach_done && ev_prach_error) && !(ev_dmrs_done && ev_dmrs_error)
            && (!ev_prach_start || (!prach_open && dmrs_state != DMRS_OPEN && re_free_q && !start_q))
            && (!ev_prach_done || (prach_open && !ev_prach_start))
            && (!ev_prach_error || ev_prach_start || prach_open)
            && (!dmrs_first || (dmrs_state == DMRS_EXPECTED && !ev_prach_start && !(ev_dmrs_stored && ev_dmrs_dropped)))
            && (!ev_dmrs_stored || (res_free && msg_ready))
            && (!ev_dmrs_done || (dmrs_state == DMRS_OPEN && !ev_prach_start))
            && (!ev_dmrs_error || (dmrs_state == DMRS_EXPECTED && (ev_prach_start || dmrs_first))
                || (dmrs_state == DMRS_OPEN && !ev_prach_start));

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// A detection of the front end starts only on a free candidate entry with no
// detection open, and ends once
module detection_rule #(
  parameter PROVE = 1
) (
  input wire clk,
  input wire rst,
  input wire cand_free,
  input wire det_start,
  input wire det_done
);

  reg open = 1'b0;

  always @(posedge clk)
    if (rst || det_done)
      open <= 1'b0;
    else if (det_start)
      open <= 1'b1;

  wire ok = (!det_start || (cand_free && !open)) && (!det_done || (open && !det_start));

  always @* if (PROVE) assert (ok); else assume (ok);

endmodule

// The residual memories stay owned while the head is live, which keeps the
// VDD_MSG clock running
module owned_while_live_rule #(
  parameter PROVE = 1
) (
  input wire head_engine_live,
  input wire msg_busy
);

  always @* if (PROVE) assert (!head_engine_live || msg_busy); else assume (!head_engine_live || msg_busy);

endmodule

// Induction strengthening for the detection rule: a detection is open
// exactly while the front end waits for the detector, and the detector is
// busy or ending then
module detection_state_lemma (
  input wire       open,
  input wire [1:0] frontend_state,
  input wire [2:0] detector_state,
  input wire       detector_done
);

  always @* assert (open == (frontend_state == 2'd3) && open == (detector_state != 3'd0 || detector_done)
                    && detector_state <= 3'd5);

endmodule

// A head with accepted users has candidates. The report part assumes this
// and proves that every report end has a valid head, so the count part
// asserts it only up to the first report end without one, which keeps the
// two parts from resting on each other in the same cycle.
module head_count_rule #(
  parameter PROVE = 1
) (
  input wire       clk,
  input wire       report_done,
  input wire       head_valid,
  input wire [4:0] head_accepted,
  input wire [4:0] head_cand_count
);

  reg done_early = 1'b0;  // a report ended without a valid head in an earlier cycle

  always @(posedge clk)
    if (report_done && !head_valid)
      done_early <= 1'b1;

  wire ok = head_accepted == 5'd0 || head_cand_count != 5'd0;

  always @* if (PROVE) assert (ok || done_early); else assume (ok);

endmodule

module report_done_rule #(
  parameter PROVE = 1
) (
  input wire report_done,
  input wire head_valid
);

  always @* if (PROVE) assert (!report_done || head_valid); else assume (!report_done || head_valid);

endmodule

// A report read leaves in the cycle after one with a live head
module live_before_rule #(
  parameter PROVE = 1
) (
  input wire clk,
  input wire head_engine_live,
  input wire event_now
);

  reg live_q = 1'b0;

  always @(posedge clk)
    live_q <= head_engine_live;

  always @* if (PROVE) assert (!event_now || live_q); else assume (!event_now || live_q);

endmodule

// The loop is idle in every cycle after one with a live head
module idle_after_live_rule #(
  parameter PROVE = 1
) (
  input wire clk,
  input wire head_engine_live,
  input wire busy
);

  reg live_q = 1'b0;

  always @(posedge clk)
    live_q <= head_engine_live;

  always @* if (PROVE) assert (!(live_q && busy)); else assume (!(live_q && busy));

endmodule

// PARTS
// One macro selects the part: M95_HEAD, M95_SECTIONS, M95_DETECTIONS,
// M95_COUNT, M95_REPORT or M95_LOOP proves the unit rules named in the
// binds below, and without a macro the read rule and the clock rule follow
// from the report, loop, reset and ownership rules. M95_BARE leaves the loop
// rule out, and M95_ASSUMED assumes the unit rules for the proofs of mutant
// 100. M95_OWNED with M95_ASSUMED proves the ownership rule.
`define HEAD_FIELDS {head_number, head_cand_count, head_accepted, head_passes_run, head_overflow, head_prach_error, \
  head_dmrs_error, head_engine_run, head_aborted, head_dmrs_dropped, head_groups_m1}

`ifdef M95_HEAD
bind nuthatch_mad head_hold_rule #(.PROVE (1)) u_head_hold_rule (.clk (core_clk), .rst (core_rst),
  .head_valid (head_valid), .report_done (report_done), .head_engine_run (head_engine_run),
  .head_accepted (head_accepted), .head_fields (`HEAD_FIELDS));

`elsif M95_SECTIONS
bind nuthatch_mad section_event_rule #(.PROVE (1)) u_section_event_rule (.clk (core_clk), .rst (core_rst),
  .snap_dmrs_en (snap_dmrs_en), .re_free (re_free), .res_free (res_free), .msg_ready (msg_ready),
  .ev_prach_start (ev_prach_start), .ev_prach_done (ev_prach_done), .ev_prach_error (ev_prach_error),
  .ev_dmrs_stored (ev_dmrs_stored), .ev_dmrs_dropped (ev_dmrs_dropped), .ev_dmrs_done (ev_dmrs_done),
  .ev_dmrs_error (ev_dmrs_error));

`elsif M95_DETECTIONS
bind nuthatch_mad detection_rule #(.PROVE (1)) u_detection_rule (.clk (core_clk), .rst (core_rst),
  .cand_free (cand_free), .det_start (det_start), .det_done (det_done));

bind nuthatch_mad detection_state_lemma u_detection_state_lemma (.open (u_detection_rule.open),
  .frontend_state (u_frontend.state), .detector_state (u_frontend.u_detector.state),
  .detector_done (u_frontend.u_detector.done));

`elsif M95_COUNT
bind nuthatch_mad section_event_rule #(.PROVE (0)) u_section_event_rule (.clk (core_clk), .rst (core_rst),
  .snap_dmrs_en (snap_dmrs_en), .re_free (re_free), .res_free (res_free), .msg_ready (msg_ready),
  .ev_prach_start (ev_prach_start), .ev_prach_done (ev_prach_done), .ev_prach_error (ev_prach_error),
  .ev_dmrs_stored (ev_dmrs_stored), .ev_dmrs_dropped (ev_dmrs_dropped), .ev_dmrs_done (ev_dmrs_done),
  .ev_dmrs_error (ev_dmrs_error));

bind nuthatch_mad detection_rule #(.PROVE (0)) u_detection_rule (.clk (core_clk), .rst (core_rst),
  .cand_free (cand_free), .det_start (det_start), .det_done (det_done));

bind nuthatch_mad head_count_rule #(.PROVE (1)) u_head_count_rule (.clk (core_clk), .report_done (report_done),
  .head_valid (head_valid), .head_accepted (head_accepted), .head_cand_count (head_cand_count));

`elsif M95_REPORT
bind nuthatch_mad head_count_rule #(.PROVE (0)) u_head_count_rule (.clk (core_clk), .report_done (report_done),
  .head_valid (head_valid), .head_accepted (head_accepted), .head_cand_count (head_cand_count));

bind nuthatch_mad head_hold_rule #(.PROVE (0)) u_head_hold_rule (.clk (core_clk), .rst (core_rst),
  .head_valid (head_valid), .report_done (report_done), .head_engine_run (head_engine_run),
  .head_accepted (head_accepted), .head_fields (`HEAD_FIELDS));

bind nuthatch_mad report_done_rule #(.PROVE (1)) u_report_done_rule (.report_done (report_done),
  .head_valid (head_valid));

bind nuthatch_mad live_before_rule #(.PROVE (1)) u_read_live_rule (.clk (core_clk),
  .head_engine_live (head_engine_live), .event_now (est_rd_en));

bind nuthatch_mad report_use_check #(.PROVE (1)) u_report_use_check (.clk (core_clk), .est_rd_en (est_rd_en),
  .head_engine_live (head_engine_live), .stage3_write (u_report.stage3_write), .s3_kind (u_report.s3_kind));

bind nuthatch_mad live_before_rule #(.PROVE (1)) u_use_live_rule (.clk (core_clk),
  .head_engine_live (head_engine_live), .event_now (u_report.stage3_write && u_report.s3_kind == 2'd2));

`elsif M95_ASSUMED
bind nuthatch_mad section_event_rule #(.PROVE (0)) u_section_event_rule (.clk (core_clk), .rst (core_rst),
  .snap_dmrs_en (snap_dmrs_en), .re_free (re_free), .res_free (res_free), .msg_ready (msg_ready),
  .ev_prach_start (ev_prach_start), .ev_prach_done (ev_prach_done), .ev_prach_error (ev_prach_error),
  .ev_dmrs_stored (ev_dmrs_stored), .ev_dmrs_dropped (ev_dmrs_dropped), .ev_dmrs_done (ev_dmrs_done),
  .ev_dmrs_error (ev_dmrs_error));

bind nuthatch_mad detection_rule #(.PROVE (0)) u_detection_rule (.clk (core_clk), .rst (core_rst),
  .cand_free (cand_free), .det_start (det_start), .det_done (det_done));

bind nuthatch_mad head_count_rule #(.PROVE (0)) u_head_count_rule (.clk (core_clk), .report_done (report_done),
  .head_valid (head_valid), .head_accepted (head_accepted), .head_cand_count (head_cand_count));

bind nuthatch_mad head_hold_rule #(.PROVE (0)) u_head_hold_rule (.clk (core_clk), .rst (core_rst),
  .head_valid (head_valid), .report_done (report_done), .head_engine_run (head_engine_run),
  .head_accepted (head_accepted), .head_fields (`HEAD_FIELDS));

bind nuthatch_mad report_done_rule #(.PROVE (0)) u_report_done_rule (.report_done (report_done),
  .head_valid (head_valid));

`elsif M95_LOOP
bind nuthatch_mad report_done_rule #(.PROVE (0)) u_report_done_rule (.report_done (report_done),
  .head_valid (head_valid));

bind nuthatch_mad idle_after_live_rule #(.PROVE (1)) u_idle_after_live_rule (.clk (core_clk),
  .head_engine_live (head_engine_live), .busy (u_msg.u_loop.busy));

bind nuthatch_mad live_check #(.PROVE (1)) u_live_check (.head_engine_live (head_engine_live), .msg_rst (msg_rst));

`else
bind nuthatch_mad live_before_rule #(.PROVE (0)) u_read_live_rule (.clk (core_clk),
  .head_engine_live (head_engine_live), .event_now (est_rd_en));

`ifndef M95_BARE
bind nuthatch_mad idle_after_live_rule #(.PROVE (0)) u_idle_after_live_rule (.clk (core_clk),
  .head_engine_live (head_engine_live), .busy (u_msg.u_loop.busy));
`endif

bind nuthatch_mad report_read_check u_report_read_check (.est_rd_en (est_rd_en), .busy (u_msg.u_loop.busy));

bind nuthatch_mad report_use_check #(.PROVE (0)) u_report_use_check (.clk (core_clk), .est_rd_en (est_rd_en),
  .head_engine_live (head_engine_live), .stage3_write (u_report.stage3_write), .s3_kind (u_report.s3_kind));

bind nuthatch_mad live_before_rule #(.PROVE (0)) u_use_live_rule (.clk (core_clk),
  .head_engine_live (head_engine_live), .event_now (u_report.stage3_write && u_report.s3_kind == 2'd2));

bind nuthatch_mad live_check #(.PROVE (0)) u_live_check (.head_engine_live (head_engine_live), .msg_rst (msg_rst));

bind nuthatch_mad owned_while_live_rule #(.PROVE (0)) u_owned_while_live_rule (.head_engine_live (head_engine_live),
  .msg_busy (msg_busy));

bind nuthatch_mad report_clock_check u_report_clock_check (.clk (core_clk), .msg_clock_on (msg_rst || msg_busy),
  .stage3_write (u_report.stage3_write), .s3_kind (u_report.s3_kind));
`endif

`ifdef M95_OWNED
bind nuthatch_mad owned_while_live_rule #(.PROVE (1)) u_owned_while_live_rule (.head_engine_live (head_engine_live),
  .msg_busy (msg_busy));
`endif
