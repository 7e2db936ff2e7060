// Bad input for m95_head: the head's abort flag follows its ticket while the report runs.
module mad_occasion (
  input  wire         clk,
  input  wire         rst,

  input  wire         msg_ready,
  output wire         msg_busy,
  output wire         idle,
  input  wire         ingress_idle,
  output wire         re_free,
  output wire         res_free,

  input  wire         ev_prach_start,
  input  wire         ev_prach_done,
  input  wire         ev_prach_error,
  input  wire         ev_dmrs_stored,
  input  wire         ev_dmrs_dropped,
  input  wire         ev_dmrs_done,
  input  wire         ev_dmrs_error,
  input  wire         ev_stray,

  input  wire [1:0]   snap_groups_m1,
  input  wire [1:0]   snap_roots_m1,
  input  wire [1:0]   snap_passes_m1,
  input  wire         snap_dmrs_en,
  input  wire [7:0]   snap_ncs,
  input  wire [7:0]   snap_det_thr,
  input  wire [31:0]  snap_roots,
  input  wire [15:0]  snap_seed,
  input  wire [7:0]   snap_zstep,
  input  wire [31:0]  snap_act_thr,

  output reg          fe_start,
  output reg  [1:0]   fe_groups_m1,
  output reg  [1:0]   fe_roots_m1,
  output reg  [31:0]  fe_roots,
  output reg  [7:0]   fe_ncs,
  output reg  [7:0]   fe_det_thr,
  output reg  [7:0]   fe_zstep,
  input  wire         fe_idle,
  input  wire         fe_re_release,

  output wire         cand_free,
  input  wire         det_start,
  input  wire         cand_wr_en,
  input  wire [3:0]   cand_wr_index,
  input  wire [57:0]  cand_wr_data,
  input  wire         det_done,
  input  wire [4:0]   det_cand_count,
  input  wire [7:0]   det_overflow,

  output reg          eng_start,
  output reg  [1:0]   eng_groups_m1,
  output reg  [1:0]   eng_passes_m1,
  output reg  [31:0]  eng_act_thr,
  output reg  [15:0]  eng_seed,
  output reg  [4:0]   eng_cand_count,
  output reg  [127:0] eng_cand_phase,
  input  wire         eng_done,
  input  wire [2:0]   eng_passes_run,
  input  wire         res_valid,
  input  wire [3:0]   res_index,
  input  wire         res_accept,
  input  wire [2:0]   res_pass,
  input  wire [31:0]  res_energy,

  output reg          head_valid,
  output reg  [7:0]   head_number,
  output reg  [4:0]   head_cand_count,
  output reg  [4:0]   head_accepted,
  output reg  [2:0]   head_passes_run,
  output reg  [7:0]   head_overflow,
  output reg          head_prach_error,
  output reg          head_dmrs_error,
  output reg          head_engine_run,
  output reg          head_aborted,
  output reg          head_dmrs_dropped,
  output reg  [1:0]   head_groups_m1,
  output wire         head_engine_live,
  input  wire [3:0]   cand_rd_index,
  output wire [93:0]  cand_rd_data,
  input  wire         report_done,
  input  wire         report_trailer,

  output reg          ev_overflow,
  output reg          ev_section_error
);

  localparam [1:0] RE_FREE    = 2'd0;
  localparam [1:0] RE_FILLING = 2'd1;
  localparam [1:0] RE_FULL    = 2'd2;
  localparam [1:0] RE_READING = 2'd3;

  localparam [1:0] ENTRY_FREE = 2'd0;
  localparam [1:0] ENTRY_FILL = 2'd1;
  localparam [1:0] ENTRY_DONE = 2'd2;

  // Cycles from a section's done event until its consumer may start, counted so that
  // the start lands at least three cycles after the event
  localparam [1:0] SETTLE = 2'd2;

  // TICKETS
  reg  [7:0] next_number;  // number of the next occasion to start
  reg  [7:0] oldest;       // number of the oldest occasion in flight
  reg  [2:0] in_flight;

  wire [1:0] new_ticket = next_number[1:0];
  wire [1:0] recent = next_number[1:0] - 2'd1;
  wire [1:0] head = oldest[1:0];

  wire [3:0] new_select = {3'd0, ev_prach_start} << new_ticket;
  wire [3:0] recent_select = 4'd1 << recent;

  reg  [3:0]       ticket_prach_error;
  reg  [3:0]       ticket_dmrs_wait;  // DMRS section expected and not yet ended
  reg  [3:0]       ticket_dmrs_stored;
  reg  [3:0]       ticket_dmrs_dropped;
  reg  [3:0]       ticket_dmrs_error;
  reg  [3:0]       ticket_aborted;
  reg  [1:0]       ticket_groups_m1 [0:3];
  reg  [1:0]       ticket_passes_m1 [0:3];
  reg  [31:0]      ticket_act_thr [0:3];
  reg  [15:0]      ticket_seed [0:3];

  // RESIDUAL OWNERSHIP
  reg        res_busy;
  reg  [1:0] res_owner;

  wire abort_now = res_busy && !msg_ready;
  wire [3:0] abort_select = {3'd0, abort_now} << res_owner;

  always @(posedge clk) begin
    if (rst) begin
      next_number <= 8'd0;
      oldest <= 8'd0;
      in_flight <= 3'd0;
    end else begin
      if (ev_prach_start)
        next_number <= next_number + 8'd1;
      if (report_done)
        oldest <= oldest + 8'd1;
      in_flight <= in_flight + {2'd0, ev_prach_start} - {2'd0, report_done};
    end
  end

  // Events without a start in the same cycle refer to the most recent occasion. A missing
  // DMRS comes with the next start, so ev_dmrs_error still goes to the older ticket then.
  always @(posedge clk) begin
    if (rst) begin
      ticket_prach_error <= 4'd0;
      ticket_dmrs_wait <= 4'd0;
      ticket_dmrs_stored <= 4'd0;
      ticket_dmrs_dropped <= 4'd0;
      ticket_dmrs_error <= 4'd0;
      ticket_aborted <= 4'd0;
    end else begin
      for (integer t = 0; t < 4; t = t + 1) begin
        if (new_select[t]) begin
          ticket_prach_error[t] <= ev_prach_error;
          ticket_dmrs_wait[t] <= snap_dmrs_en && !ev_prach_error;
          ticket_dmrs_stored[t] <= 1'b0;
          ticket_dmrs_dropped[t] <= 1'b0;
          ticket_dmrs_error[t] <= 1'b0;
          ticket_aborted[t] <= 1'b0;
        end else begin
          if (recent_select[t] && ev_prach_error && !ev_prach_start) begin
            ticket_prach_error[t] <= 1'b1;
            ticket_dmrs_wait[t] <= 1'b0;
          end

          if (recent_select[t] && ev_dmrs_stored)
            ticket_dmrs_stored[t] <= 1'b1;
          if (recent_select[t] && ev_dmrs_dropped)
            ticket_dmrs_dropped[t] <= 1'b1;
          if (recent_select[t] && ev_dmrs_error)
            ticket_dmrs_error[t] <= 1'b1;
          if (recent_select[t] && (ev_dmrs_done || ev_dmrs_error))
            ticket_dmrs_wait[t] <= 1'b0;

          if (abort_select[t])
            ticket_aborted[t] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (integer t = 0; t < 4; t = t + 1) begin
      if (new_select[t]) begin
        ticket_groups_m1[t] <= snap_groups_m1;
        ticket_passes_m1[t] <= snap_passes_m1;
        ticket_act_thr[t] <= snap_act_thr;
        ticket_seed[t] <= snap_seed;
      end
    end
  end

  // RE BUFFER
  reg  [1:0]  re_state;
  reg  [1:0]  prach_settle;
  reg  [1:0]  re_groups_m1;
  reg  [1:0]  re_roots_m1;
  reg  [31:0] re_roots;
  reg  [7:0]  re_ncs;
  reg  [7:0]  re_det_thr;
  reg  [7:0]  re_zstep;

  wire fe_launch = (re_state == RE_FULL) && fe_idle && (prach_settle == 2'd0);

  // A fifth occasion has no ticket, so the first PRACH beat also waits for a free one.
  // Only occasions ending in PRACH errors can fill all four.
  assign re_free = (re_state == RE_FREE) && (in_flight != 3'd4);

  always @(posedge clk) begin
    if (rst) begin
      re_state <= RE_FREE;
      prach_settle <= 2'd0;
    end else begin
      if (prach_settle != 2'd0)
        prach_settle <= prach_settle - 2'd1;

      case (re_state)
        RE_FREE: begin
          if (ev_prach_start && !ev_prach_error)
            re_state <= RE_FILLING;
        end
        RE_FILLING: begin
          if (ev_prach_error) begin
            re_state <= RE_FREE;
          end else if (ev_prach_done) begin
            re_state <= RE_FULL;
            prach_settle <= SETTLE;
          end
        end
        RE_FULL: begin
          if (fe_launch)
            re_state <= RE_READING;
        end
        default: begin
          if (fe_re_release)
            re_state <= RE_FREE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (ev_prach_start) begin
      re_groups_m1 <= snap_groups_m1;
      re_roots_m1 <= snap_roots_m1;
      re_roots <= snap_roots;
      re_ncs <= snap_ncs;
      re_det_thr <= snap_det_thr;
      re_zstep <= snap_zstep;
    end
  end

  // FRONT END
  always @(posedge clk) begin
    if (rst)
      fe_start <= 1'b0;
    else
      fe_start <= fe_launch;
  end

  always @(posedge clk) begin
    if (fe_launch) begin
      fe_groups_m1 <= re_groups_m1;
      fe_roots_m1 <= re_roots_m1;
      fe_roots <= re_roots;
      fe_ncs <= re_ncs;
      fe_det_thr <= re_det_thr;
      fe_zstep <= re_zstep;
    end
  end

  // CANDIDATE BUFFER
  // Entries are taken in detection order, which is the order of the occasions without
  // PRACH errors, so the head occasion's entry is always head_entry.
  reg  [1:0]  entry_state [0:1];
  reg  [4:0]  entry_count [0:1];
  reg  [7:0]  entry_overflow [0:1];
  reg         alloc_entry;
  reg         fill_entry;
  reg         head_entry;
  reg  [93:0] cand_row [0:31];  // row 16e+i is candidate i of entry e

  wire result_write = res_valid && eng_start;
  wire [31:0] row_load = {31'd0, cand_wr_en} << {fill_entry, cand_wr_index};
  wire [31:0] row_result = {31'd0, result_write} << {head_entry, res_index};
  wire        result_known = cand_row[{head_entry, res_index}][58];
  wire        head_done = entry_state[head_entry] == ENTRY_DONE;
  wire [4:0]  head_entry_count = entry_count[head_entry];

  assign cand_free = entry_state[alloc_entry] == ENTRY_FREE;
  assign cand_rd_data = cand_row[{head_entry, cand_rd_index}];

  always @(posedge clk) begin
    if (rst) begin
      entry_state[0] <= ENTRY_FREE;
      entry_state[1] <= ENTRY_FREE;
      alloc_entry <= 1'b0;
      fill_entry <= 1'b0;
      head_entry <= 1'b0;
    end else begin
      if (det_start) begin
        entry_state[alloc_entry] <= ENTRY_FILL;
        fill_entry <= alloc_entry;
        alloc_entry <= !alloc_entry;
      end

      if (det_done)
        entry_state[fill_entry] <= ENTRY_DONE;

      if (report_done && !head_prach_error) begin
        entry_state[head_entry] <= ENTRY_FREE;
        head_entry <= !head_entry;
      end
    end
  end

  always @(posedge clk) begin
    if (det_done) begin
      entry_count[fill_entry] <= det_cand_count;
      entry_overflow[fill_entry] <= det_overflow;
    end
  end

  always @(posedge clk) begin
    for (integer r = 0; r < 32; r = r + 1) begin
      if (row_load[r]) begin
        cand_row[r] <= {36'd0, cand_wr_data};
      end else if (row_result[r]) begin
        cand_row[r][93:62] <= res_energy;
        if (res_accept)
          cand_row[r][61:58] <= {res_pass, 1'b1};
      end
    end
  end

  // RESIDUAL
  // The owner's residual is given up on its report, on its DMRS error, or at once when
  // VDD_MSG stops being ready. A stored beat that is also an error never takes it.
  assign res_free = !res_busy;
  assign msg_busy = res_busy;

  always @(posedge clk) begin
    if (rst) begin
      res_busy <= 1'b0;
      res_owner <= 2'd0;
    end else if (ev_dmrs_stored && !ev_dmrs_error) begin
      res_busy <= 1'b1;
      res_owner <= recent;
    end else if (abort_now) begin
      res_busy <= 1'b0;
    end else if (ev_dmrs_error && res_owner == recent) begin
      res_busy <= 1'b0;
    end else if (report_done && res_owner == head) begin
      res_busy <= 1'b0;
    end
  end

  // ENGINE HAND-OVER
  reg        engine_ran;  // passes of the head occasion ran to their end
  reg  [2:0] engine_passes;
  reg  [4:0] engine_accepted;
  reg  [1:0] dmrs_settle;

  wire engine_due = (in_flight != 3'd0) && !ticket_prach_error[head] && head_done
                    && (head_entry_count != 5'd0) && ticket_dmrs_stored[head]
                    && !ticket_dmrs_wait[head] && !ticket_dmrs_error[head]
                    && !ticket_aborted[head];
  wire engine_launch = engine_due && !engine_ran && !eng_start && (dmrs_settle == 2'd0)
                       && res_busy && (res_owner == head) && msg_ready && !eng_done;

  always @(posedge clk) begin
    if (rst) begin
      eng_start <= 1'b0;
      engine_ran <= 1'b0;
      engine_passes <= 3'd0;
      engine_accepted <= 5'd0;
      dmrs_settle <= 2'd0;
    end else begin
      if (ev_dmrs_done)
        dmrs_settle <= SETTLE;
      else if (dmrs_settle != 2'd0)
        dmrs_settle <= dmrs_settle - 2'd1;

      if (engine_launch)
        eng_start <= 1'b1;
      else if (eng_start && (abort_now || eng_done))
        eng_start <= 1'b0;

      if (eng_start && eng_done && !abort_now) begin
        engine_ran <= 1'b1;
        engine_passes <= eng_passes_run;
      end else if (report_done) begin
        engine_ran <= 1'b0;
      end

      if (report_done)
        engine_accepted <= 5'd0;
      else if (result_write && res_accept && !result_known)
        engine_accepted <= engine_accepted + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (engine_launch) begin
      eng_groups_m1 <= ticket_groups_m1[head];
      eng_passes_m1 <= ticket_passes_m1[head];
      eng_act_thr <= ticket_act_thr[head];
      eng_seed <= ticket_seed[head];
      eng_cand_count <= head_entry_count;
      for (integer c = 0; c < 16; c = c + 1)
        eng_cand_phase[8*c +: 8] <= cand_row[{head_entry, c[3:0]}][57:50];
    end
  end

  // HEAD DESCRIPTION
  // The head fields follow the oldest occasion until it is ready and then stay frozen up
  // to its report's end, so the report starts from one consistent picture. A later abort
  // shows only in head_engine_live.
  wire head_ready = (in_flight != 3'd0) && (ticket_prach_error[head] || head_done)
                    && !ticket_dmrs_wait[head] && !(engine_due && !engine_ran);
  wire head_run = engine_ran && !ticket_aborted[head];

  assign head_engine_live = head_valid && head_engine_run && !ticket_aborted[head] && msg_ready;

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (!head_valid)
      head_valid <= head_ready;
    else if (report_done)
      head_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (!head_valid) begin
      head_number <= oldest;
      head_prach_error <= ticket_prach_error[head];
      head_cand_count <= ticket_prach_error[head] ? 5'd0 : head_entry_count;
      head_overflow <= ticket_prach_error[head] ? 8'd0 : entry_overflow[head_entry];
      head_dmrs_error <= ticket_dmrs_error[head];
      head_dmrs_dropped <= ticket_dmrs_dropped[head];
      head_engine_run <= head_run;
      head_passes_run <= head_run ? engine_passes : 3'd0;
      head_accepted <= head_run ? engine_accepted : 5'd0;
      head_groups_m1 <= ticket_groups_m1[head];
    end
    head_aborted <= ticket_aborted[head];
  end

  // EVENTS
  wire [1:0] error_count = {1'b0, ev_prach_error} + {1'b0, ev_dmrs_error} + {1'b0, ev_stray};
  reg  [1:0] error_backlog;  // errors of one cycle beyond the first, sent one per cycle
  wire [2:0] error_total = {1'b0, error_backlog} + {1'b0, error_count};

  assign idle = (in_flight == 3'd0) && ingress_idle;

  always @(posedge clk) begin
    if (rst) begin
      ev_overflow <= 1'b0;
      ev_section_error <= 1'b0;
      error_backlog <= 2'd0;
    end else begin
      ev_overflow <= det_done && (det_overflow != 8'd0);
      ev_section_error <= error_total != 3'd0;
      if (error_total == 3'd0)
        error_backlog <= 2'd0;
      else if (error_total > 3'd3)
        error_backlog <= 2'd3;
      else
        error_backlog <= error_total[1:0] - 2'd1;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!ev_prach_start || re_free) else $error("mad_occasion: PRACH start while the RE buffer is taken");
      assert (!ev_prach_done || re_state == RE_FILLING) else $error("mad_occasion: PRACH done without an open section");
      assert (!ev_prach_error || ev_prach_start || re_state == RE_FILLING) else $error("mad_occasion: PRACH error without an open section");
      assert (!det_start || cand_free) else $error("mad_occasion: detection start without a free entry");
      assert (!ev_dmrs_stored || !res_busy) else $error("mad_occasion: DMRS stored while the residual is owned");
      assert (!(ev_dmrs_stored || ev_dmrs_dropped || ev_dmrs_done || ev_dmrs_error) || ticket_dmrs_wait[recent])
        else $error("mad_occasion: DMRS event without an expected section");
      assert (!report_done || head_valid) else $error("mad_occasion: report end without a head");
      assert (!report_trailer || report_done) else $error("mad_occasion: trailer outside a report end");
      assert (!(cand_wr_en && result_write && fill_entry == head_entry)) else $error("mad_occasion: detector and engine on one entry");
    end
  end

endmodule
